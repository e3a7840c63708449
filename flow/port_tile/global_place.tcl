# First global placement

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl

# Spread the cells, timing-driven at the functional clock
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

save_stage
