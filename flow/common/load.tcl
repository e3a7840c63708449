# Design load for a layout stage

source $::env(FLOW_DIR)/common/cells.tcl
set design $::env(DESIGN)

# Read the libraries: the slow and fast corners for the flow, so that hold
# is repaired where it binds, or one corner alone for a timing view
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
} else {
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Then the netlist or the previous checkpoint
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".v"} {
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

# Constraints, wire values and cell choices
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Plain stand-ins for what the layout tool may do better, replaced by the
# tool's own settings file that the make include names
proc clock_tree_bounded {skew args} {
  clock_tree_synthesis {*}$args
}
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
if {[info exists ::env(LAYOUT_PROCS)] && $::env(LAYOUT_PROCS) ne ""} {
  source $::env(LAYOUT_PROCS)
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Supplies of every cell, also of those that later steps add
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Read the constraints again behind a built tree, so that port budgets count
# from the registers' mean clock arrival
proc read_tree_constraints {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Write the checkpoint of a stage, as database and DEF, with new cells on the supplies
proc save_stage {} {
  global_connect
  set stem $::env(STAGE_OUTPUT)
  file mkdir [file dirname $stem]
  write_db $stem.odb
  write_def $stem.def
  puts "checkpoint: $stem.odb $stem.def"
}
