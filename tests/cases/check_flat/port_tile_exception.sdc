# Tile constraints with an exception, which the budget check must refuse

create_clock -name clk -period 20 [get_ports clk]
set_false_path -from [get_ports d]
