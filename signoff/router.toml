# Router top, with the eight hardened port tiles
include = ["signoff/router.limits.toml", "signoff/router_bumps.toml"]
design = "design.json"

# Views of the hardened tile; CI points these at a folder without views
[vars]
tile_views = "build/views/port_tile_1_2"

# Release 1.3 changes the top's function, so its reference is the synthesis
# of release 1.3's RTL copy
[files]
synth = "build/synth/router_1_3/synth.v"
def = "build/flow/router_1_3/finish.def"
gds = "build/flow/router_1_3/final.gds"

# Release 1.3 wires spare cells of release 1.2's routed top into the
# configuration decoder and the switch allocator in metal alone. Cells, their
# places, the clock tree and the base layers stay as release 1.2 left them.
# Logic and netlist change with the function, which equiv proves against the
# synthesis of release 1.3's RTL and rtl against that RTL. The nine used
# spare registers take the names of the RTL registers that they hold, with
# the spare name at the end, so placement and clock tree see each as a
# removed and an added cell; they are listed under except. The unused spares
# keep their names, places and tie nets and need no exception.
[frozen]
start = "build/flow/router_1_2/finish.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_g14_00", "spare_g15_00", "spare_g16_00", "spare_g17_00", "spare_g18_00", "spare_g19_00", "spare_g20_00", "spare_g21_00", "spare_g22_00", "*$_DFF_P_spare_g*"]
reason = "functional change in metal alone: logic and netlist proved by equiv against the synthesis of release 1.3's patched RTL and by rtl against the patched copy; the nine used spare registers are renamed after the RTL registers that they hold, in place, so that the equivalence checks pair them"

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
gds = "build/flow/port_tile_1_2/final.gds"
lib = { slow = "$tile_views/port_tile_SS.lib", typical = "$tile_views/port_tile_TT.lib", fast = "$tile_views/port_tile_FF.lib" }
