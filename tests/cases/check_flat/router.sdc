# Clock far too fast for the toy design
create_clock -name clk -period 20 [get_ports clk]
set_input_delay 5 -clock clk [get_ports din]
set_output_delay 5 -clock clk [get_ports dout]

# Helper that the clock check asks for its reference register, as the
# design's constraints load it
source /opt/signoff/sdc.tcl
