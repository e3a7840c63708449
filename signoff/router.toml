# Router top, with the eight hardened port tiles
include = ["signoff/router.limits.toml", "signoff/router_bumps.toml"]
design = "design.json"

# Views of the hardened tile; CI points these at a folder without views
[vars]
tile_views = "build/views/port_tile"

# Release 1.1 keeps release 1.0's top logic, so its synthesis is release 1.0's
[files]
synth = "build/synth/router_1_0/synth.v"
def = "build/flow/router/finish.def"
gds = "build/flow/router/final.gds"

# Release 1.1 times release 1.0's routed top again against the new tile's
# views and repairs hold by sizing and buffers. The netlist is left out, since
# hold buffers may be added, and so are base_layers and layers, since the
# buffers sit in former fill sites and their nets are routed.
[frozen]
start = "build/flow/router_1_0/finish.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
