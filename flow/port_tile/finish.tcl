# Fill and final checks

source $::env(FLOW_DIR)/common/load.tcl
read_tree_constraints

# Fill the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage
write_verilog $::env(STAGE_OUTPUT).v
