# Router downsizing behind the clock tree

source $::env(FLOW_DIR)/router/load.tcl
source $::env(FLOW_DIR)/release_1_4/common/downsize.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
raise_long_nets
source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
keep_spine_low
set block [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the allocator loop at the tile pins: the grants and selects that the
# top forms in the cycle, and the requests and credits that it forms them from
set loop_inputs {}
set loop_outputs {}
foreach inst [tiles] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(va_gnt|sa_gnt|xb_valid|xb_sel|xb_vc|cfg_cmd_ready)} $pin]} {
      lappend loop_inputs [$iterm getNet]
    } elseif {[regexp {^(va_req|va_port|va_vc|sa_req|sa_port|sa_vc|sa_tail|credit_one|credit_two|cfg_cmd_valid|cfg_cmd_vc)} $pin]} {
      lappend loop_outputs [$iterm getNet]
    }
  }
}
set link_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match rx_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend link_inputs [$bterm getNet]
  }
}

# Keep the loop's cones and the link inputs' cones as repair left them, and
# the scan enable's buffer tree. The timer reads no slew on a net under case
# analysis, and downsizing took its buffers from BUFx5 to BUFx2 with 32 to
# 38 loads each, on which sign-off read up to 334 ps of slew at 108 pins
# against the limit of 320 ps.
set scan_enable [list [[$block findBTerm scan_en] getNet]]
set kept [concat [cone_cells $loop_inputs back] [cone_cells $loop_outputs forward] [cone_cells $link_inputs forward] \
  [cone_cells $scan_enable forward]]
puts "resize: [llength [lsort -unique $kept]] cells of the loop and link input cones kept"

# Take every other cell a drive down while its path keeps the routing
# stage's setup margin twice over, and its loads' slew stays under half the
# libraries' limit of 320 ps
set slew_limit 320.0
set changed [downsize_outside $kept [expr {2.0 * $route_setup_margin}] 0.5 3]
puts "resize: $changed cells a drive or more down"

detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
