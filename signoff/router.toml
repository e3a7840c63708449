# Router top, with the eight hardened port tiles
include = ["signoff/router.limits.toml", "signoff/router_bumps.toml"]
design = "design.json"

# Views of the hardened tile; CI points these at a folder without views
[vars]
tile_views = "build/views/port_tile"

# Releases 1.1 and 1.2 keep release 1.0's top logic, so its synthesis is release 1.0's
[files]
synth = "build/synth/router_1_0/synth.v"
def = "build/flow/router/finish.def"
gds = "build/flow/router/final.gds"

# Release 1.2 adds spare cells to release 1.1's routed top, timed against the
# tile's views with its own spares. Every start cell keeps its logic, place
# and clock tree. The spares are named spare_gGG_PP and excepted: their
# inputs are tied, their outputs open, and each spare register's clock pin is
# on a leaf of the tree, so they add registers, gates and clock sinks that
# serve no function until a metal-only change wires them in. Netlist, base
# layers and layers are left out, since cells are added in former fill sites
# and their tie and clock nets are routed.
[frozen]
start = "build/flow/router_1_1/finish.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g*"]
reason = "spare cells of release 1.2: inputs tied, outputs open, registers clocked from leaves of the tree and on no chain"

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

[[macro]]
name = "port_tile"
lef = "$tile_views/port_tile.lef"
gds = "build/flow/port_tile/final.gds"
lib = { slow = "$tile_views/port_tile_SS.lib", typical = "$tile_views/port_tile_TT.lib", fast = "$tile_views/port_tile_FF.lib" }
