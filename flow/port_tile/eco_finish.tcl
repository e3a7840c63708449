# Fill and final checks after the ECO

source $::env(FLOW_DIR)/common/load.tcl

# Fill the rows and join the new cells to the supplies. The ECO stage has
# sized the loop inputs already, so nothing is padded here, which would
# move start cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage
write_verilog $::env(STAGE_OUTPUT).v
