# Port tile, one hardened tile of eight under the router
include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/synth/port_tile/synth.v"
def = "build/flow/port_tile/finish.def"
gds = "build/flow/port_tile/final.gds"

# Release 1.1 is an ECO on release 1.0's routed tile. Logic, netlist and clock
# tree are left out, since the ECO adds registers and gates and clocks the new
# registers from the tree, and so are base_layers and layers, since the new
# cells sit in former fill sites and their nets are routed.
[frozen]
start = "build/flow/port_tile_1_0/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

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
