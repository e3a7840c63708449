# Router top, with the eight hardened port tiles
include = ["signoff/router.limits.toml", "signoff/router_bumps.toml"]
design = "design.json"

# Views of the hardened tile; CI points these at a folder without views
[vars]
tile_views = "build/views/port_tile_1_5"

[files]
synth = "build/synth/router_1_5/synth.v"
def = "build/flow/router_1_5/finish.def"
gds = "build/flow/router_1_5/final.gds"

# Release 1.5 builds the top anew against the new tile's views, with its
# gated clock branches trimmed, so only the abstract is kept from release
# 1.4's top. Logic, netlist, placement and clock tree are built anew.
[frozen]
start = "build/flow/router/finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new build against the new tile's views; logic, netlist, placement and clock tree are left out, since synthesis reads the tile's new views and the clock tree changes, and the function is shown by the locked bench, the trace comparison, and equiv and rtl against the RTL, which is release 1.4's"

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

[[macro]]
name = "port_tile"
lef = "$tile_views/port_tile.lef"
gds = "build/flow/port_tile_1_5/final.gds"
lib = { slow = "$tile_views/port_tile_SS.lib", typical = "$tile_views/port_tile_TT.lib", fast = "$tile_views/port_tile_FF.lib" }
