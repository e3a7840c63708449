# Fill and final checks

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl

# Pad the loop inputs on the extracted wires, against the reference register
# that the extracted clock tree gives, and route the change
extract_for_timing $platform_dir/rcx_patterns.rules
read_tree_constraints
global_route -start_incremental
set padded 0
for {set round 0} {$round < 6} {incr round} {
  set count [expr {[pad_loop_holds 10] + [speed_loop_setups 10]}]
  incr padded $count
  if {$count == 0} {
    break
  }
}
if {$padded} {
  detailed_placement
}
global_route -end_incremental
if {$padded} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(STAGE_OUTPUT).drc.rpt
}

# Fill the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage
write_verilog $::env(STAGE_OUTPUT).v
