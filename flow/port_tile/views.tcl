# Views of the tile, one corner a session

# Refuse a session without one named corner. The load would then read the
# slow and fast corners together, and the fast view would get slow delays.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
  error "views: set CORNER to one of SS, TT and FF"
}
set ::no_driving_cell 1
source $::env(FLOW_DIR)/common/load.tcl
set view $::env(VIEW_DIR)
file mkdir $view
read_tree_constraints

# Timing model at this corner
extract_for_timing $platform_dir/rcx_patterns.rules
write_timing_model -library_name port_tile_$corner $view/port_tile_$corner.lib

# Abstract and netlist, once, in the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view/port_tile.lef
  write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $view/port_tile.v
}
