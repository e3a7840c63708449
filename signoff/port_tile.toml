# Port tile, one hardened tile of eight under the router
include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/synth/port_tile/synth.v"
def = "build/flow/port_tile/finish.def"
gds = "build/flow/port_tile/final.gds"

# Release 1.4 builds the tile anew for power on release 1.3's floorplan, so
# only the abstract is kept from release 1.3's tile, which is release 1.2's
# layout. Logic, netlist, placement and clock tree are built anew.
[frozen]
start = "build/flow/port_tile_1_2/finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base-layer build for power; logic, netlist, placement and clock tree are left out, and the function is shown by the locked bench, the trace comparison, and equiv and rtl against release 1.4's RTL"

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
