# Design load for a router stage

source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl
set design router
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read the kit's libraries and the tile's timing view at the same corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB_DIR)/port_tile_$corner.lib

# Read the netlist with the tile's abstract, or the previous checkpoint
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".v"} {
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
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
proc keep_on_layers {nets layers} {
  puts "long nets: no layer range set for [llength $nets] nets"
}
proc repair_on_extraction {rules {margin 0}} {
  puts "repair: no repair on the extracted wires"
}
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
proc repair_design_case_ports {} {
  repair_design
}
if {[info exists ::env(LAYOUT_PROCS)] && $::env(LAYOUT_PROCS) ne ""} {
  source $::env(LAYOUT_PROCS)
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
# and without which the drop analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Return the tiles in port order
proc tiles {} {
  set block [ord::get_db_block]
  set found {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_tile$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "port_tile"} {
      error "no port_tile instance u_tile$k"
    }
    lappend found $inst
  }
  return $found
}

# Keep the allocator loop, credit and scan nets of the tiles on M6 and M7.
# They run up to 400 um from a tile to the spine centre and on, and their
# repeaters on the layers below took about three times the delay per mm of
# the best wire.
proc raise_long_nets {} {
  set names {}
  foreach inst [tiles] {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(va_|sa_|xb_|credit_|scan_in|scan_out)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  keep_on_layers [get_nets $names] M6-M7
  puts "long nets: [llength $names] kept on M6 and M7"
}

# Write the checkpoint of a stage, as database and DEF
proc save_stage {} {
  set stem $::env(STAGE_OUTPUT)
  file mkdir [file dirname $stem]
  write_db $stem.odb
  write_def $stem.def
  puts "checkpoint: $stem.odb $stem.def"
}
