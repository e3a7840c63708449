# Router top, with the eight hardened port tiles
include = ["signoff/router.limits.toml", "signoff/router_bumps.toml"]
design = "design.json"

# Views of the hardened tile; CI points these at a folder without views
[vars]
tile_views = "build/views/port_tile_1_6"

[files]
synth = "build/synth/router_1_6/synth.v"
def = "build/flow/router_1_6/finish.def"
gds = "build/flow/router_1_6/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router.sdc"]

# Scan flops are swapped in after the floorplan and stitched by location
# after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Runs of the registers behind release 1.4's new gates, which the locked
# bench does not reach: every counter past its low part before a reset, and a
# dropped head's route held while other heads wait
[[extra_bench]]
top = "gated_state_tb"
files = ["tests/bench/gated_state_tb.sv"]
plusargs = ["+test=counters", "+test=held_route"]

# Runs of the router's own ready level: a port's flush held by a zero tail
# that waits for credit, two flushes that each need the other's output, a
# zero tail that asks for the switch in each cycle around the rise of its
# output's level, the bounded wait for a zero tail's credit, and the host
# cycle that the bound breaks
[[extra_bench]]
top = "link_levels_tb"
files = ["tests/bench/link_levels_tb.sv"]
plusargs = ["+test=own_level", "+test=crossing", "+test=crossing_random", "+test=edge_sweep",
            "+test=zero_tail_wait", "+test=host_cycle"]

[[macro]]
name = "port_tile"
lef = "$tile_views/port_tile.lef"
gds = "build/flow/port_tile_1_6/final.gds"
lib = { slow = "$tile_views/port_tile_SS.lib", typical = "$tile_views/port_tile_TT.lib", fast = "$tile_views/port_tile_FF.lib" }
