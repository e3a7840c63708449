# Two-register tile whose port budgets leave too little slack for the floors

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_load 5 [get_ports q]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# About 3 ps of setup at SS and 2 ps of hold at FF on the input path, which
# sign-off passes and the tile's floors do not
set_input_delay {*}$outside -max 956 [get_ports d]
set_input_delay {*}$outside -min 19 [get_ports d]
set_output_delay {*}$outside -max 0 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]
