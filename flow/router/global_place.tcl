# First global placement of the top

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets

# Spread the top's cells around the fixed tiles, timing-driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

save_stage
