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

# Sign-off's func mode holds every scan mux and clock gate test pin closed.
# Shift mode and the flow leave scan_en free, so that shift mode times it at
# the shift clock, and the flow times and repairs the shift paths and the
# functional ones in one pass.
if {$mode eq "func" && ([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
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

# Link side: the router's 450 ps plus 40 ps of port buffer and wire in the
# top, tightened where the top's link hold buffers take more. The figures
# come from the windows of two layouts of both levels that differ only in
# the tile (*Essexite-RTR plan*, section Tile port budgets). The inputs'
# hold side is -5 ps, under their earliest arrival, so that the tile keeps
# the link inputs' hold delay behind its pins: the top's rows at the link
# pins are full, and the flat check read a link input at 3.7 ps of hold
# against its floor of 5 (run router_36).
set link_inputs {
  rx_data*    544 -5
  rx_head     536 -5
  rx_tail     536 -5
  rx_valid    527 -5
  rx_vc*      537 -5
  tx_credit*  536 -5
  tx_ready    527 -5
}
foreach {ports max min} $link_inputs {
  set_input_delay {*}$outside -max $max [get_ports $ports]
  set_input_delay {*}$outside -min $min [get_ports $ports]
}
set link_outputs {
  rx_credit*  491
  rx_ready    490
  tx_valid    490
  tx_head     490
  tx_tail     490
  tx_vc*      490
  tx_data*    494
}
foreach {ports max} $link_outputs {
  set_output_delay {*}$outside -max $max [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# Allocator loop: grants and column selects that the top forms in the same
# cycle. Until the clock tree is built the clock is ideal and hides the
# spread between the reference register's late arrival and a capture
# register's early one, about 35 ps at SS, so synthesis and placement get
# the loop inputs 40 ps later to keep their paths short. The grant leaves a
# tile's request register and crosses the spine and the allocator before it
# comes back, so no grant arrives before about 120 ps at FF.
set loop_delay 825
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set loop_delay 865
}
set loop_inputs {
  va_gnt*        117
  sa_gnt         115
  xb_valid*      116
  xb_sel*        120
  xb_vc*         119
  cfg_cmd_ready  172
}
foreach {ports min} $loop_inputs {
  set_input_delay {*}$outside -max $loop_delay [get_ports $ports]
  set_input_delay {*}$outside -min $min [get_ports $ports]
}

# Scan chains run from and to the router's own ports, like the links. In
# shift mode scan_en has half the shift clock's period, since the top's
# buffer tree, which is built for slew, brings it to the tiles 1.2 to 2.4 ns
# after the clock at SS (run router_42).
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max 490 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 640 [get_ports scan_in*]
set_input_delay {*}$outside -min 60 [get_ports scan_in*]
set_output_delay {*}$outside -max 521 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Spine, credit broadcast, configuration and reset inputs from top registers
set top_inputs {
  spine_in*       566  59
  credit_one_in*  500  46
  credit_two_in*  500  42
  cfg_wr          500 103
  cfg_index*      500  69
  cfg_wdata*      647  81
  tile_id*        500   0
  rst_n           695 115
}
foreach {ports max min} $top_inputs {
  set_input_delay {*}$outside -max $max [get_ports $ports]
  set_input_delay {*}$outside -min $min [get_ports $ports]
}

# Registered outputs to the top: spine, requests, credits, configuration, events
set top_outputs [get_ports {spine_out* va_req* va_port* va_vc* va_release va_release_port* va_release_vc* sa_req sa_port* sa_vc* sa_tail credit_one[*] credit_two[*] cfg_cmd_valid cfg_cmd_vc* cfg_cmd_data* cfg_rdata* event_*}]
set_output_delay {*}$outside -max 820 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
