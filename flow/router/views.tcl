# Views of the router, one corner a session

set ::no_driving_cell 1
source $::env(FLOW_DIR)/router/load.tcl
set view $::env(VIEW_DIR)
file mkdir $view

# Read the constraints again behind the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing model at this corner, with the tiles by their own models
extract_for_timing $platform_dir/rcx_patterns.rules
write_timing_model -library_name router_$corner $view/router_$corner.lib

# Abstract and netlist, once, in the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view/router.lef
  write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $view/router.v
}
