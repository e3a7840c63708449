# Loop balance on the routed tile, release 1.6

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl
set rules $platform_dir/rcx_patterns.rules

# Aim the loop ends' setup past the spread of the registers that sign-off
# may take as the budgets' reference: release 1.4's tile lost up to 4.0 ps
# of setup at SS under another of the 200 nearest the mean, and sign-off
# reads up to 1 ps under this extraction. The refined budgets' hold side
# leaves the loop inputs' hold far over its aims, so the balance can spend
# it on setup.
set loop_setup_aim 10.0

# Balance only where some loop end lies within 4 ps of the aims, since the
# wider hold side can leave none
proc balance_near_aims {args} {
  if {[llength [loop_ends 4.0]]} {
    balance_loop_paths {*}$args
  } else {
    puts "eco: no loop end within 4 ps of the aims, nothing to balance"
  }
}

# Report the loop ends under the aims
proc report_loop_ends {label} {
  set ends [loop_ends 0.0]
  set worst {}
  foreach name $ends {
    set margin [end_margin $name]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $name]
    }
  }
  puts [format "eco: %s, %d loop ends under the aims, worst margin %s" $label [llength $ends] \
    [expr {$worst eq "" ? "none" : [format "%.1f ps at %s" {*}$worst]}]]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

extract_for_timing $rules
read_tree_constraints
report_loop_ends routed

# Pad the other registers' hold again on the extracted wires, where chain
# links lost up to 3 ps against the global route's estimate, then balance
# the loop inputs. Moves may take any size here, and the cells that changed
# are placed again with every other cell held. The loop registers' leaves
# keep the place that routing gave them, 3.5 to 5.1 ps after the mean clock
# arrival. Brought back to the mean, as the tree stage does on estimated
# wires, they left the loop ends of the tile with the bounded zero tail
# wait at +3.1 ps in sign-off (xb_vc[0] into u_output.credits_q[0][0]),
# and kept there at +10.3 ps, while the loop inputs' hold lies far over its
# aims under the refined budgets.
set masters [cell_masters]
global_route -start_incremental
pad_holds 4 20
balance_near_aims 6
set changed [changed_cells $masters]
legalise_only $changed
puts "eco: [llength $changed] cells added or resized"
reroute_nets [lsort -unique [concat [cell_nets $changed] [unrouted_nets]]]
extract_for_timing $rules
read_tree_constraints
report_loop_ends balanced

# Balance three times more on the new wires by the ends' margins alone,
# then letting ends that share cells trade down to the worst margin, the
# last time by sizes alone, which leaves the other nets' wires as they are
foreach {pass in_place pads shared} {1 0 1 0 2 0 1 1 3 0 0 1} {
  set balance_in_place $in_place
  set balance_pads $pads
  set balance_shared $shared
  set masters [cell_masters]
  global_route -start_incremental
  balance_near_aims 4 margin
  set changed [changed_cells $masters]
  legalise_only $changed
  puts "eco: [llength $changed] cells added or resized"
  reroute_nets [lsort -unique [concat [cell_nets $changed] [unrouted_nets]]]
  extract_for_timing $rules
  read_tree_constraints
  report_loop_ends "pass $pass"
}
report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

save_stage
