# Router hold ECO against new tile views

source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl

# Read both corners, each with the tile's new view of that corner
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_LIB_DIR)/port_tile_$corner.lib
}
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Compare the tile's abstract in the database with its new LEF. The top keeps
# the wiring to the released pins, so a moved or missing pin stops the stage.
set master [[ord::get_db] findMaster port_tile]
set lef_boxes {}
set pin ""
set channel [open $::env(TILE_LEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    lappend lef_boxes size [list [expr {round($width * $microns)}] [expr {round($height * $microns)}]]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend lef_boxes $pin [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $microns)}}]
  }
}
close $channel
set db_boxes [list size [list [$master getWidth] [$master getHeight]]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend db_boxes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lef_boxes [lsort [lmap {key value} $lef_boxes {list $key $value}]]
set db_boxes [lsort [lmap {key value} $db_boxes {list $key $value}]]
if {$lef_boxes ne $db_boxes} {
  error "tile_eco: the outline or pins of port_tile in $::env(TILE_LEF) differ from the routed top's"
}
puts "tile_eco: port_tile outline and [expr {[llength $db_boxes] - 1}] pin shapes match [file tail $::env(TILE_LEF)]"

# Constraints behind the built tree
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_dont_use $dont_use_cells

# Plain extraction, replaced by the layout tool's own where the make include names it
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
if {[info exists ::env(LAYOUT_PROCS)] && $::env(LAYOUT_PROCS) ne ""} {
  source $::env(LAYOUT_PROCS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "tile_eco: no $side path at $corner"
  }
  get_property [lindex $ends 0] slack
}

proc report_corners {label} {
  foreach corner {SS FF} {
    foreach side {max min} {
      puts [format "tile_eco: %s %s %s %.1f ps" $label $corner [dict get {max setup min hold} $side] [corner_slack $corner $side]]
    }
  }
}

# Hold margins at FF, by the kind of end. On release 1.0 (run router_20),
# sign-off read the top's own registers up to 3.9 ps worse than this session
# and the tile pins 1.0 to 1.6 ps better. The flat timing of both levels read
# the scan inputs another 2 ps worse than sign-off, and the tile pins 0.7 ps
# better than this session. The rows beside the tiles' link pins are full and
# a buffer there lands far away, so the tile pins get the smaller margin.
set top_margin 12.0
set tile_margin 6.0

# Return a pin or port by name, and the worst slack of the paths to it
proc end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc end_slack {side corner pin} {
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -to $pin] 0] slack
}

proc hold_margin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [get_property $cell ref_name] eq "port_tile"} {
    return $::tile_margin
  }
  return $::top_margin
}

# Return the hold ends at FF below their margin, worst first, as pairs of
# pin and slack
proc hold_ends {} {
  set found {}
  set seen {}
  foreach end [find_timing_paths -path_delay min -corner FF -slack_max $::top_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {$name in $seen} continue
    lappend seen $name
    set slack [get_property $end slack]
    if {$slack < [hold_margin $pin]} {
      puts [format "tile_eco: hold %-60s %5.1f ps from %s" $name $slack [get_full_name [get_property $end startpoint]]]
      lappend found $name $slack
    }
  }
  return $found
}

# Remove the fill, which the finish stage puts back, so that new cells find
# free sites beside their loads
remove_fillers

# Time the extracted layout as released, with the new views
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
report_corners before

global_route -start_incremental

# Swap the delay cells on paths short of the setup margin at SS for faster
# cells of the same width, slowest first, as far as the hold margin at FF
# allows. Sign-off read setup 1.4 ps better than this session on release
# 1.0 (run router_20). The earlier hold ECO put delay cells on the tiles'
# link inputs, whose setup inside the tile can grow in a new view.
set setup_margin 10.0
set faster_cells {
  HB2xp67_ASAP7_75t_R {HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  HB1xp67_ASAP7_75t_R {HB1xp67_ASAP7_75t_L}
}
set setup_ends {}
foreach end [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
  lappend setup_ends [get_full_name [get_property $end endpoint]]
}
set swapped {}
set touched {}
foreach name [lsort -unique $setup_ends] {
  set end_pin [end_pin $name]
  set hold_floor [hold_margin $end_pin]
  set delay_cells {}
  foreach point [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $end_pin] 0] points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [get_property $pin direction] eq "output" && [dict exists $faster_cells [get_property $inst ref_name]]} {
      lappend delay_cells [get_full_name $inst]
    }
  }
  foreach inst $delay_cells {
    set start_cell [get_property [get_cells $inst] ref_name]
    set kept $start_cell
    foreach cell [dict get $faster_cells $start_cell] {
      replace_cell [get_cells $inst] $cell
      if {[end_slack min FF $end_pin] < $hold_floor} {
        replace_cell [get_cells $inst] $kept
        break
      }
      set kept $cell
      if {[end_slack max SS $end_pin] >= $setup_margin} break
    }
    if {$kept ne $start_cell} {
      puts "tile_eco: $inst swapped from $start_cell to $kept"
      lappend swapped $inst
      foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  puts [format "tile_eco: setup %-40s %5.1f ps at SS" $name [end_slack max SS $end_pin]]
}
puts "tile_eco: [llength [lsort -unique $swapped]] delay cells swapped for faster ones"

# Find the hold ends
set ends [hold_ends]
puts "tile_eco: [expr {[llength $ends] / 2}] hold ends at FF below their margin"

# Buffer the failing loads of each net with a delay cell beside them. The
# delay cells are barred from repair, which used them as plain buffers, and
# are placed here by name. HB1xp67 adds about 15 ps at FF and 35 ps at SS.
# An end with less setup than its guard gets a plain buffer, which costs
# about 25 ps at SS.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_setup_guard 60.0
set plain_cell BUFx2_ASAP7_75t_R
set plain_setup_guard 35.0
set groups [dict create]
foreach {name slack} $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "tile_eco: no buffer on port $name"
    continue
  }
  set paths [find_timing_paths -path_delay max -corner SS -to $pin]
  set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  if {$setup >= $hold_setup_guard} {
    set cell $hold_cell
  } elseif {$setup >= $plain_setup_guard} {
    set cell $plain_cell
  } else {
    puts [format "tile_eco: no buffer on %s, setup %.1f ps at SS" $name $setup]
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend groups [list $net $cell] $name
}

set added {}
set aimed {}
dict for {key names} $groups {
  lassign $key net cell
  set x 0
  set y 0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $names]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name hold_tile_eco -net_name hold_tile_eco]
  lappend added [get_full_name $buffer]
  dict set aimed [get_full_name $buffer] [list $x $y]
  lappend touched $net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  puts "tile_eco: $cell [get_full_name $buffer] in front of [join $names {, }]"
}
puts "tile_eco: [llength $added] cells inserted"

# Legalise the new cells alone, with every start cell locked in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stop on a new cell that found no free site near its loads
set reach 10.0
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  lassign [dict get $aimed $name] aim_x aim_y
  set distance [expr {(abs($x - $aim_x) + abs($y - $aim_y)) / double($microns)}]
  if {$distance > $reach} {
    error [format "tile_eco: %s placed %.1f um from its loads" $name $distance]
  }
}

# Route the touched nets again
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "tile_eco: [llength $touched] nets to route again"
global_route -end_incremental
set drc_report $::env(STAGE_OUTPUT).drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

# Time the extracted result
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_corners after
set left [hold_ends]
puts "tile_eco: [expr {[llength $left] / 2}] hold ends at FF still below their margin"
report_checks -path_delay min -corner FF -group_path_count 3 -format end -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1

# Fail on a miss or a routing violation
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set misses {}
foreach {corner side} {SS max FF min} {
  if {[corner_slack $corner $side] < 0} {
    lappend misses "$side at $corner"
  }
}
if {$violations > 0} {
  lappend misses "$violations routing violations"
}
if {[llength $misses]} {
  error "tile_eco: [join $misses {, }]"
}

# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
