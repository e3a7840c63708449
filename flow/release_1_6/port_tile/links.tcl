# Chain link pads of the tile, release 1.6

# Pads every register pin under the hold target at a corner in the flow's
# extraction with delay cells, as the loop stage pads its chain links,
# except the pins that the allocator loop's inputs reach. The flat check
# read chain links about 1.4 ps under the tile's own extraction (runs
# port_tile_30 and port_tile_31), so the target of 7.5 ps leaves them near
# 6 ps against the flat floor of 5 ps. The pads go into free sites with
# every other cell held, and only their nets are routed, so no other wire
# moves.

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Hold target of the chain links in the flow's extraction, and the setup
# that a padded pin must keep
set link_hold_target 7.5
set link_setup_floor 20.0

extract_for_timing $rules
read_tree_constraints
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Pad the earliest paths from tx_ready further, to 20 ps at FF. On the tile
# with the bounded zero tail wait its earliest paths, into fall_one_q and
# link_up_q, came to 6.5 and 7.1 ps in sign-off against 17.2 ps at the
# earliest on release 1.6's first tile, so its view asked 23 ps more of the
# top at FF. The top then needed delay cells on tx_ready that took u_tile1's
# and u_tile5's latest arrival 15.7 ps past the budget's guard. Every path
# from tx_ready has over 250 ps of setup.
set ready_hold_target 20.0
proc port_hold {port pin} {
  get_property [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay min -corner FF] 0] slack
}
proc pad_port_holds {port target setup_floor} {
  set db [ord::get_db]
  set delays [lmap size {1 2 3 4} {$db findMaster HB${size}xp67_ASAP7_75t_R}]
  set padded 0
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min -corner FF -slack_max $target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set added {}
    set index 0
    while {[port_hold $port $pin] < $target && [get_property $pin slack_max] >= $setup_floor && [llength $added] < 4} {
      if {[llength $added] == 0 || $index == [llength $delays] - 1} {
        lappend added [sta::sta_to_db_inst [insert_buffer -buffer_cell [[lindex $delays 0] getName] \
                                               -load_pins $pin -buffer_name hold_pad -net_name hold_pad]]
        set index 0
      } else {
        incr index
        [lindex $added end] swapMaster [lindex $delays $index]
      }
    }
    puts [format "link_pads: %s padded with %d delay cells, hold %.1f ps from %s" [get_full_name $pin] [llength $added] \
      [port_hold $port $pin] $port]
    incr padded
  }
  return $padded
}

set masters [cell_masters]
global_route -start_incremental
pad_holds $link_hold_target $link_setup_floor
pad_port_holds tx_ready $ready_hold_target $link_setup_floor
set changed [changed_cells $masters]
legalise_only $changed
set touched [lsort -unique [concat [cell_nets $changed] [unrouted_nets]]]
puts "link_pads: [llength $changed] cells added, [llength $touched] nets to route"

# Hold every other net while these are routed
set held {}
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
reroute_nets $touched
foreach net $held {
  $net setDoNotTouch 0
}

extract_for_timing $rules
read_tree_constraints
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -corner FF -group_path_count 5 -format end -digits 2
save_stage
