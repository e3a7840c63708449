# Port tile, one hardened tile of eight under the router
include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/synth/port_tile_1_1/synth.v"
def = "build/flow/port_tile_1_2/finish.def"
gds = "build/flow/port_tile_1_2/final.gds"

# Release 1.3 keeps release 1.2's routed tile as built, so this table stays
# release 1.2's. It cannot name release 1.2's tile as its start, because that
# is the final layout itself, which the frozen check refuses.
#
# Release 1.2 adds spare cells to release 1.1's routed tile and resizes a few
# cells in place for hold. Every start cell keeps its logic, place and clock
# tree. The spares are named spare_gGG_PP and excepted: their inputs are tied,
# their outputs open, and each spare register's clock pin is on a leaf of the
# tree, so they add registers, gates and clock sinks that serve no function
# until a metal-only change wires them in. Netlist, base layers and layers
# are left out, since cells are added in former fill sites and their tie and
# clock nets are routed.
[frozen]
start = "build/flow/port_tile_1_1/finish.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_g*"]
reason = "spare cells of release 1.2: inputs tied, outputs open, registers clocked from leaves of the tree and on no chain"

[[mode]]
name = "func"
sdc = ["constraints/port_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_tile.sdc"]

# Scan flops are swapped in after the floorplan and stitched by location
# after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Port budgets of the tile, from the router's port delays and the allocator loop
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "va_gnt*"
input_ns = [0.0, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sa_gnt"
input_ns = [0.0, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xb_*"
input_ns = [0.0, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_cmd_ready"
input_ns = [0.0, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
