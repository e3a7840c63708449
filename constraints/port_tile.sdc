# Port tile constraints, func and shift modes
# Times in ps and loads in fF, as the ASAP7 libraries give them.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} elseif {$mode eq "func"} {
  set period 1000
} else {
  error "port_tile.sdc: unknown mode $mode"
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds every scan mux and clock gate test pin open, and sign-off's
# func mode holds them closed. The flow leaves scan_en free, so that it times
# and repairs the shift paths and the functional ones in one pass.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the tile pins
# The views are written without the driving cell, so the top's own buffers
# are not counted twice.
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link side: the router's 450 ps plus 40 ps of port buffer and wire in the top
set link_inputs [get_ports {rx_valid rx_head rx_tail rx_vc* rx_data* tx_credit* tx_ready}]
set link_outputs [get_ports {rx_credit* rx_ready tx_valid tx_head tx_tail tx_vc* tx_data*}]
set_input_delay {*}$outside -max 490 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 490 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Allocator loop: grants and column selects that the top forms in the same cycle.
# Until the clock tree is built the clock is ideal and hides the spread between
# the reference register's late arrival and a capture register's early one,
# about 35 ps at SS, so synthesis and placement get the loop inputs 40 ps later
# to keep their paths short.
set loop_inputs [get_ports {va_gnt* sa_gnt xb_valid* xb_sel* xb_vc* cfg_cmd_ready}]
set loop_delay 825
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set loop_delay 865
}
set_input_delay {*}$outside -max $loop_delay $loop_inputs
set_input_delay {*}$outside -min 0 $loop_inputs

# Scan chains run from and to the router's own ports, like the links
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 490 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 490 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Spine, credit broadcast, configuration and reset inputs from top registers
set top_inputs [get_ports {spine_in* credit_one_in* credit_two_in* cfg_wr cfg_index* cfg_wdata* tile_id* rst_n}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Registered outputs to the top: spine, requests, credits, configuration, events, scan
set top_outputs [get_ports {spine_out* va_req* va_port* va_vc* va_release va_release_port* va_release_vc* sa_req sa_port* sa_vc* sa_tail credit_one[*] credit_two[*] cfg_cmd_valid cfg_cmd_vc* cfg_cmd_data* cfg_rdata* event_*}]
set_output_delay {*}$outside -max 820 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
