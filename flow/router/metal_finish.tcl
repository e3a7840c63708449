# Router final checks after the metal-only change

source $::env(FLOW_DIR)/router/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Check the rows as they are. Fill stays as release 1.2 placed it, since a
# metal-only change moves no cell.
check_placement -verbose

# Check that each grid is whole. The bumps feed it, so it has no pins.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Time the extracted layout, with the tiles by their views
extract_for_timing $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage
write_verilog $::env(STAGE_OUTPUT).v
