# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
source $::env(FLOW_DIR)/common/cells.tcl
set_thread_count $::env(THREADS)

# Read the slow corner in LVT, RVT and SLVT
foreach lib [corner_libs SS] {
  read_liberty $lib
}

# Timing views of hardened levels below come last
if {[info exists ::env(SYNTH_BOX_LIBS)]} {
  foreach lib [split [string trim $::env(SYNTH_BOX_LIBS)]] {
    read_liberty $lib
  }
}
read_lef [cell_lefs]
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Port budgets count from the mean clock arrival at the registers, so the
# estimate must not move port times by the depth of the clock tree. Layout
# puts an LVT buffer on every port.
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L -figures {latency 0}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with hardened levels below as boxes
set options [list -top $top]
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$box ne ""} {
    lappend options -blackbox $box
  }
}
read_rtl {*}$options {*}[split [string trim $::env(SYNTH_FILES)]]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the wrapper's clock gates as placed
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx1_ASAP7_75t_*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 10 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_power > $out/power.txt
write_netlist $out/synth.v
