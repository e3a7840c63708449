# Router top, with the eight hardened port tiles
include = "signoff/router.limits.toml"
design = "design.json"

[files]
synth = "build/synth/router/synth.v"
def = "build/flow/router/finish.def"
gds = "build/flow/router/final.gds"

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
lef = "build/views/port_tile/port_tile.lef"
gds = "build/flow/port_tile/final.gds"
lib = { slow = "build/views/port_tile/port_tile_SS.lib", typical = "build/views/port_tile/port_tile_TT.lib", fast = "build/views/port_tile/port_tile_FF.lib" }
