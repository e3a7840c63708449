# Routing

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl

# Global route, with the loop registers' leaves brought to the mean clock
# arrival on its wires
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
balance_loop_leaves
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the rest of the design on the global wires, the registers' hold
# with delay cells, then balance the loop inputs' setup and hold
repair_outside_loop -setup
loop_to_slvt
pad_holds 5 20

# Keep hold buffers off tx_ready's net and its port buffer's output. A
# buffer there delays every path from tx_ready, whose setup at the top is
# among the top's least at SS. The links stage pads tx_ready's short paths
# at their registers instead.
set ready_nets {}
set net [[[ord::get_db_block] findBTerm tx_ready] getNet]
lappend ready_nets [$net getName]
foreach term [$net getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend ready_nets [[[$inst findITerm Y] getNet] getName]
  }
}
puts "route: [llength $ready_nets] nets of tx_ready kept free of hold buffers"
set_dont_touch [get_nets $ready_nets]
repair_outside_loop -hold
unset_dont_touch [get_nets $ready_nets]
balance_loop_paths 6
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route on M2 to M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt

save_stage
