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

# Aim the setup repairs at 50 ps. The flat check asks 40 ps of the credit
# levels and the allocator loop between tiles, and read the worst credit
# level 9.3 ps below this stage's extraction (run router_29). Sign-off's
# extraction gives some of these M6 nets up to 39% more capacitance than
# this stage's and read one of them 36.5 ps later.
set repair_setup_margin 50

# Global route, with the congestion map that sizes the spine
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt

# Repair on the extracted wires, routing late long nets again on faster layers
repair_on_extraction $platform_dir/rcx_patterns.rules $repair_setup_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage
