# Routing

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl

# Global route, then repair on its wires
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
repair_outside_loop -setup
loop_to_slvt
pad_loop_holds 10
repair_outside_loop -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route on M2 to M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt

save_stage
