# Downsizing behind the clock tree

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/common/downsize.tcl

estimate_parasitics -placement
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep the cones of the allocator loop's ports and of the link inputs as
# repair left them: the loop holds the tile's least setup, and the link
# inputs its least hold at the fast corner
set kept [concat [lmap inst [loop_cells] {$inst getName}] \
  [cone_cells [port_nets {rx_valid rx_head rx_tail rx_vc rx_data}] forward]]
puts "resize: [llength $kept] cells of the loop and link input cones kept"

# Take every other cell a drive down while its path keeps 25 ps of setup
# for the wires still to come, and its loads' slew stays under half the
# libraries' limit of 320 ps
set slew_limit 320.0
set changed [downsize_outside $kept 25.0 0.5 3]
puts "resize: $changed cells a drive or more down"

detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
