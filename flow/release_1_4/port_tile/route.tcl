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
repair_outside_loop -hold
balance_loop_paths 6
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route on M2 to M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt

save_stage
