# Tile budgets for the flat case, with an input budget that it misses

create_clock -name clk -period 20 [get_ports clk]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The case's last tile clock comes some 300 ps late, so only budgets far
# outside the usual ones cover its pins. The input's -max alone misses,
# since the flops before d switch some 60 ps after the reference register.
set tile_inputs [get_ports d]
set_input_delay {*}$outside -max 5 $tile_inputs
set_input_delay {*}$outside -min -300 $tile_inputs

set tile_outputs [get_ports q]
set_output_delay {*}$outside -max 500 $tile_outputs
set_output_delay {*}$outside -min -300 $tile_outputs
