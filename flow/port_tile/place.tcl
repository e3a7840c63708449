# Placement

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl

# Buffer every switching port, so each tile pin has one driver or one load.
# Outputs get a stronger buffer, since they drive the top's wire.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Speed up the allocator loop cells, port buffers included
loop_to_slvt

# Place again around the chains and the scan enable tree, timing-driven
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# Legalize, then repair setup on the placed wires
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
loop_to_slvt
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end

save_stage
