# Router routing

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

raise_long_nets
source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
keep_spine_low

# Global route, with the congestion map that sizes the spine
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt

# Repair on the extracted wires, routing late long nets again on faster layers
repair_on_extraction $platform_dir/rcx_patterns.rules $route_setup_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage
