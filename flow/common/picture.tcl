# Layout picture

source $::env(FLOW_DIR)/common/cells.tcl
foreach lef [cell_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and the M5 and M6 straps, without the rails
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
} else {
  set resolution 0.1
}
set options {}

# Highlight the cells that an ECO added, from its list of changes, or the
# spares that a metal-only change used, from its spare map, and show them
# without wires in a frame 8 um around them. Selection needs the GUI, which
# runs without a display.
set names {}
if {[info exists ::env(PICTURE_CHANGES)]} {
  set channel [open $::env(PICTURE_CHANGES)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
      lappend names [lindex $line 1]
    }
  }
  close $channel
} elseif {[info exists ::env(PICTURE_SPARES)]} {
  set channel [open $::env(PICTURE_SPARES)]
  gets $channel header
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] >= 6} {
      lappend names [expr {[lindex $fields 5] eq "-" ? [lindex $fields 0] : [lindex $fields 5]}]
    }
  }
  close $channel
}
if {[info exists ::env(PICTURE_CHANGES)] || [info exists ::env(PICTURE_SPARES)]} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "picture: no cell $name"
    }
    select -type Inst -name [$inst getName] -highlight 0
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    error "picture: no cell to highlight"
  }
  set microns [$block getDbUnitsPerMicron]
  set area {}
  foreach index {0 1} extreme {min min} {
    lappend area [expr {[tcl::mathfunc::$extreme {*}[lmap box $boxes {lindex $box $index}]] / double($microns) - 8}]
  }
  foreach index {2 3} extreme {max max} {
    lappend area [expr {[tcl::mathfunc::$extreme {*}[lmap box $boxes {lindex $box $index}]] / double($microns) + 8}]
  }
  # keep the whole die where the changes are spread over it
  if {[info exists ::env(PICTURE_WHOLE)]} {
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $microns}}]
  }
  lappend options -area $area
  foreach group {Signal Power Ground Clock} {
    lappend options -display_option [list Nets/$group false]
  }
}
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} {*}$options \
  $::env(PICTURE_FILE)
