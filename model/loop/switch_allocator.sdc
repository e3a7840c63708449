# Switch allocator trial constraints
# Times in ps and loads in fF, as the ASAP7 libraries give them.

# The allocator alone holds its 330 ps share of the allocator loop. Wires to
# and from the tiles are left out (ideal wires), since the loop budgets them
# apart, and so are uncertainty and OCV, which the loop also carries apart.
# A run with LOOP_SHARE set tests a smaller share, such as 320 ps for a
# margin of 10 ps.
set period 1000
set share 330
if {[info exists ::env(LOOP_SHARE)]} {
  set share $::env(LOOP_SHARE)
}
create_clock -name clk -period $period [get_ports clk]

# Requests, credit levels and the response request, all from registers at the edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_input_delay -clock clk 0 [all_inputs -no_clocks]

# Grants and column selects, due back in the tiles after the allocator's share
set loop_outputs [get_ports {sa_gnt* response_gnt xb_valid* xb_sel* xb_vc*}]
set_output_delay -clock clk [expr {$period - $share}] $loop_outputs

# Freed output VCs, taken by VC allocator registers in the same cycle
set_output_delay -clock clk 0 [get_ports {tail_free*}]
set_load 5 [all_outputs]
