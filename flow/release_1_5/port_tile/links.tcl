# Chain link pads of the tile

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

set masters [cell_masters]
global_route -start_incremental
pad_holds $link_hold_target $link_setup_floor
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
