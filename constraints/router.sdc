# Router constraints, func and shift modes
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
  error "router.sdc: unknown mode $mode"
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Leave scan_en free in shift mode, so that its 450 ps input delay is timed
# into every scan mux and clock gate at the shift clock, for the shift and
# capture edges alike. Hold it at 0 in func mode, where every scan mux passes
# functional data.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the die pins
# The views are written without the driving cell, so that a level above
# counts its own buffers once.
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Link, reset and scan ports: 450 ps outside, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
