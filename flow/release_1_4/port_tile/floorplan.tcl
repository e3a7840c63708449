# Port tile floorplan of release 1.4

source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Add up the netlist's cells and what the scan swap will add to them
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    set twin [$db findMaster [dict get $scan_twins $base]$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Keep release 1.3's outline, so that the abstract and every pin stay where
# chip integration has them: 282 rows of 2,150 sites, a core of 116.10 x
# 76.14 um in a die of 118.26 x 78.84 um. Report the share of the core that
# this netlist will fill, with the growth that layout added to release 1.3.
set row_height 0.27
set site_width 0.054
set margin_x 1.08
set margin_y 1.35
set rows 282
set sites 2150
set layout_growth 1.12
set tap_distance 25.0
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set predicted [expr {100.0 * ($cell_area + $scan_area) * $layout_growth / ($core_width * $core_height)}]
puts [format "cells %.1f um2, scan swap %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, about %.1f%% filled after layout" \
  $cell_area $scan_area $core_width $core_height $die_width $die_height $predicted]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# The datapath is bit-sliced: bit b of rx_data and tx_data on the outer
# (south) edge and bit b of spine_out and of the seven spine_in slots on the
# inner (north) edge share one x band. Band 0 is at the west end, beside the
# route table, and bands 128 to 131 carry head, tail and VC. The middle of
# each long edge holds the control pins, with clk at the centre of the north edge.
set spine_width 132
set band_count $spine_width
set edge_clear 1.0
set control_gap 20.0
set band_width [expr {($die_width - 2 * $edge_clear - $control_gap) / $band_count}]
set pin_layers {M3 M5}

# Collect every second track of the pin layers between two x values
proc edge_slots {x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach name $::pin_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set index 0
    foreach x [$grid getGridX] {
      set um [expr {double($x) / $dbu}]
      if {$um > $x0 && $um < $x1 && $index % 2 == 0} {
        lappend slots [list $um $name]
      }
      incr index
    }
  }
  return [lsort -real -index 0 $slots]
}

# Place a list of pins on one edge, spread evenly over the free tracks of [x0, x1]
proc place_edge_pins {names edge x0 x1} {
  set slots [edge_slots $x0 $x1]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {[llength $slots] < $count} {
    error "pins: $count pins but [llength $slots] tracks between $x0 and $x1 on the $edge edge"
  }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set spacing [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $spacing + $spacing / 2)}]] x layer
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Find each band's pins by name
proc band_x {band} {
  set west [expr {$band < $::band_count / 2 ? 0 : $::control_gap}]
  expr {$::edge_clear + $west + $band * $::band_width}
}
set placed {}
for {set bit 0} {$bit < $spine_width} {incr bit} {
  set north [list "spine_out\[$bit\]"]
  for {set slot 0} {$slot < 7} {incr slot} {
    lappend north "spine_in\[[expr {$slot * $spine_width + $bit}]\]"
  }
  if {$bit < 128} {
    set south [list "rx_data\[$bit\]" "tx_data\[$bit\]"]
  } elseif {$bit == 128} {
    set south {rx_head tx_head}
  } elseif {$bit == 129} {
    set south {rx_tail tx_tail}
  } else {
    set south [list "rx_vc\[[expr {$bit - 130}]\]" "tx_vc\[[expr {$bit - 130}]\]"]
  }
  foreach name [concat $north $south] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
  }
  set x0 [band_x $bit]
  set x1 [expr {$x0 + $band_width}]
  place_edge_pins $north north $x0 $x1
  place_edge_pins $south south $x0 $x1
  lappend placed {*}$north {*}$south
}

# Find the ports whose bus names match one of the patterns, bits in order,
# and leave out those already placed in bands
proc bus_pins {patterns} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    regsub {\[[0-9]+\]$} $name {} bus
    foreach pattern $patterns {
      if {[string match $pattern $bus] && $name ni $::placed} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Split a group into the late allocator loop inputs and the rest, since the
# late ones fan out over the whole tile and go nearest the centre of the edge
source $::env(FLOW_DIR)/port_tile/loop.tcl
set late_pins [bus_pins $loop_input_names]
proc split_late {names} {
  set early {}
  set late {}
  foreach name $names {
    if {$name in $::late_pins} {
      lappend late $name
    } else {
      lappend early $name
    }
  }
  list $early $late
}

# Place the control pins in the middle of each edge: link control on the
# outer edge, the allocator and credit buses west of clk on the inner edge,
# and the configuration, event, reset and scan pins east of it
set centre [expr {$die_width / 2}]
set gap_west [expr {$centre - $control_gap / 2}]
set gap_east [expr {$centre + $control_gap / 2}]
set south_control [bus_pins {rx_* tx_*}]
lassign [split_late [bus_pins {va_* sa_* xb_* credit_*}]] early late
set north_west [concat $early $late]
lassign [split_late [bus_pins {cfg_* event_* tile_id rst_n scan_*}]] early late
set north_east [concat $late $early]
place_edge_pins $south_control south $gap_west $gap_east
place_edge_pins $north_west north $gap_west [expr {$centre - 0.2}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_edge_pins $north_east north [expr {$centre + 0.2}] $gap_east

# Leave no signal pin without a place
set control [concat $south_control $north_west $north_east clk]
set unplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name ni $placed && $name ni $control && ![string match VDD* $name] && ![string match VSS* $name]} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
puts "pins: [llength $placed] in bands, [llength $south_control] link control, [llength $north_west] allocator\
  and credit west of clk, [llength $north_east] configuration, event, reset and scan east of it"

save_stage
