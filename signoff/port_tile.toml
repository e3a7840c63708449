# Port tile, one hardened tile of eight under the router
include = "signoff/port_tile.limits.toml"
design = "designs/port_tile.json"

[files]
synth = "build/synth/port_tile_1_6/synth.v"
def = "build/flow/port_tile_1_6/finish.def"
gds = "build/flow/port_tile_1_6/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_tile_1_6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_tile_1_6.sdc"]

# Scan flops are swapped in after the floorplan, stitched by location
# after the first global placement and again by clock leaf behind the tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Port budgets of the tile, from the router's port delays and the allocator
# loop, refined from the top's measured windows: each input's hold side (the
# first figure) is its earliest arrival at the top less a guard, a setup
# side that the latest arrival and guard passed is tightened, and no setup
# side is loosened (*Essexite-RTR plan*, section Tile port budgets)

# Link inputs: the top's link hold buffers delay them past 490 ps; their hold side of -5 ps keeps their hold delay in the tile, since the top's rows at the link pins are full
[[timing.port]]
name = "rx_data*"
input_ns = [-0.005, 0.544]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_head"
input_ns = [-0.005, 0.536]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_tail"
input_ns = [-0.005, 0.536]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_valid"
input_ns = [-0.005, 0.527]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_vc*"
input_ns = [-0.005, 0.537]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_credit*"
input_ns = [-0.005, 0.536]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_ready"
input_ns = [-0.005, 0.527]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Link outputs: hold side 0, setup side tightened where the top's output path needs it
[[timing.port]]
name = "rx_credit*"
output_ns = [0.0, 0.491]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_data*"
output_ns = [0.0, 0.494]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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

# Scan inputs from the router's ports, through the top's chain buffers
[[timing.port]]
name = "scan_in*"
input_ns = [0.06, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.521]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Allocator loop inputs: the grant leaves a tile's request register and crosses the spine and the allocator, so it arrives no sooner than about 120 ps at FF; the setup side stays 825 ps
[[timing.port]]
name = "va_gnt*"
input_ns = [0.117, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sa_gnt"
input_ns = [0.115, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xb_valid*"
input_ns = [0.116, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xb_sel*"
input_ns = [0.12, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xb_vc*"
input_ns = [0.119, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_cmd_ready"
input_ns = [0.172, 0.825]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Top inputs from registers of the top or of another tile: hold side from their earliest arrival, setup side tightened where the spine and reset wires take more than 500 ps
[[timing.port]]
name = "spine_in*"
input_ns = [0.059, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "credit_one_in*"
input_ns = [0.046, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "credit_two_in*"
input_ns = [0.042, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_wr"
input_ns = [0.103, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_index*"
input_ns = [0.069, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.081, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.115, 0.695]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every other port: tile_id and the registered outputs to the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
