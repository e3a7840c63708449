# Placement of the top

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/release_1_4/router/spine.tcl

proc spine_nets {} {
  get_nets [lsort -unique [lmap load [spine_loads] {[$load getNet] getName}]]
}

# Take out the repeaters that global placement and the chains' repair put on
# the spine. They buffered each broadcast net every 40 to 80 um, some 16,000
# cells in all, while the spine's paths had 40 to 500 ps of slack.
set repeaters {}
foreach load [spine_loads] {
  set net [$load getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(rebuffer|load_slew|max_length|wire|split)} [$driver getName]]} {
      break
    }
    dict set repeaters [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}
if {[dict size $repeaters]} {
  remove_buffers [get_cells [dict keys $repeaters]]
}
puts "spine: [dict size $repeaters] repeaters taken out"

# Keep the spine unbuffered until its repeaters are planned
set_dont_touch [spine_nets]

# Buffer every switching port
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Keep each link port's buffer in the strip between its die edge and its tile
set die [$block getDieArea]
set lowest [lindex [lsort -integer [lmap inst [tiles] {[$inst getBBox] yMin}]] 0]
set highest [lindex [lsort -integer [lmap inst [tiles] {[$inst getBBox] yMax}]] end]
set margin [expr {round($core_margin * $dbu)}]
foreach {name y0 y1} [list south_strip [expr {[$die yMin] + $margin}] $lowest north_strip $highest [expr {[$die yMax] - $margin}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$die xMin] + $margin}] $y0 [expr {[$die xMax] - $margin}] $y1
  set strip($name) [odb::dbGroup_create $region $name]
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^[rt]x_[a-z]+\[(\d+)\]$} [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? "south_strip" : "north_strip"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      $strip($name) addInst $inst
      incr buffered
    }
  }
}
puts "place: $buffered port buffers kept in the strips"

# Place again around the chains, the port buffers and the scan enable tree
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
unset_dont_touch [spine_nets]

# Buffer each spine net once per tile column. A column's repeater sits in
# the spine over its two tiles and drives their pins and the repeater of the
# next column out, so the broadcast crosses at most four repeaters and about
# 120 um of wire between two. The repeater of the driving tile's own column
# takes the tile's output, which drove about 50 fF and broke the slew limit
# at 854 pins without it. It is a BUFx8, since it drives a column each way
# and a BUFx6f there left 8 pins up to 17% over the slew limit. Repeaters
# that drive a further column are BUFx6f, since with BUFx4 the paths from
# an end column to the far one missed the top's floor by up to 6.5 ps, and
# the last of a row is a BUFx2. Each
# driving tile's repeaters take one eighth of the spine's height, so that
# they do not crowd the rows of the clock's H-tree on the centre line.
set home_buffer BUFx8_ASAP7_75t_L
set trunk_buffer BUFx6f_ASAP7_75t_L
set end_buffer BUFx2_ASAP7_75t_L
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc sta_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
set spine_bottom [um [[[lindex [tiles] 0] getBBox] yMax]]
set spine_top [um [[[lindex [tiles] 4] getBBox] yMin]]
set band_height [expr {($spine_top - $spine_bottom) / 8}]
set column_of {}
foreach inst [tiles] index {0 1 2 3 4 5 6 7} {
  dict set column_of [$inst getName] [expr {$index % 4}]
}
set spine_repeaters {}
foreach net [lmap name [lsort -unique [lmap load [spine_loads] {[$load getNet] getName}]] {$block findNet $name}] {
  set driver {}
  set columns {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $column_of [[$iterm getInst] getName]]} {
      dict lappend columns [dict get $column_of [[$iterm getInst] getName]] $iterm
    }
  }
  if {$driver eq ""} {
    error "spine: [$net getName] has no driver"
  }

  # the column of each group of loads, and the home column nearest the driver
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [um $driver_x]
  set driver_y [um $driver_y]
  set column_x {}
  set home {}
  dict for {column pins} $columns {
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    dict set column_x $column [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    if {$home eq "" || abs([dict get $column_x $column] - $driver_x) < abs([dict get $column_x $home] - $driver_x)} {
      set home $column
    }
  }

  # the band of the driving tile, or of the home column for another driver
  set driver_inst [$driver getInst]
  if {[dict exists $column_of [$driver_inst getName]]} {
    set band [lsearch [lmap inst [tiles] {$inst getName}] [$driver_inst getName]]
  } else {
    set band $home
  }
  set y [expr {$spine_bottom + ($band + 0.5) * $band_height}]

  # each row of columns from its far end in, then the home column
  set heads {}
  foreach row [list [lsort -integer -decreasing [lmap column [dict keys $columns] {expr {$column < $home ? $column : [continue]}}]] \
                    [lsort -integer [lmap column [dict keys $columns] {expr {$column > $home ? $column : [continue]}}]]] {
    set next {}
    foreach column [lreverse $row] {
      set pins [lmap pin [dict get $columns $column] {sta_pin $pin}]
      set cell $end_buffer
      if {$next ne ""} {
        lappend pins $next
        set cell $trunk_buffer
      }
      set repeater [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [dict get $column_x $column] $y] \
        -buffer_name spine_repeater -net_name spine_net]
      lappend spine_repeaters [get_full_name $repeater]
      set next [get_pins [get_full_name $repeater]/A]
    }
    if {$next ne ""} {
      lappend heads $next
    }
  }
  set pins [concat [lmap pin [dict get $columns $home] {sta_pin $pin}] $heads]
  set repeater [insert_buffer -buffer_cell $home_buffer -load_pins $pins -location [list [dict get $column_x $home] $y] \
    -buffer_name spine_repeater -net_name spine_net]
  lappend spine_repeaters [get_full_name $repeater]

  # A net that the configuration response multiplexer drives gets a
  # repeater halfway to the home column's repeater too. The multiplexer's
  # OAI22x1 broke the slew limit over the 150 um to that repeater, and a
  # BUFx6f beside the multiplexer still did over 173 um.
  if {![dict exists $column_of [$driver_inst getName]]} {
    set halfway [list [expr {($driver_x + [dict get $column_x $home]) / 2}] [expr {($driver_y + $y) / 2}]]
    set repeater [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [get_pins [get_full_name $repeater]/A]] \
      -location $halfway -buffer_name spine_repeater -net_name spine_net]
    lappend spine_repeaters [get_full_name $repeater]
  }
}

# Keep the planned repeaters and their nets as built, on M2 to M5. Setup
# repair otherwise raised most of them to BUFx16f and BUFx24 for slack that
# the spine does not need.
set_dont_touch [get_cells $spine_repeaters]
set_dont_touch [get_nets [spine_repeater_nets]]
keep_spine_low
puts "spine: [llength $spine_repeaters] repeaters"
detailed_placement
estimate_parasitics -placement

# Plan the buffers of every net anew, at most 80 um apart. Repaired only
# where they broke a limit, the long tile-to-tile nets kept chains of small
# buffers at about 1.1 ps/um after routing, and the credit levels and the
# allocator loop missed setup by up to 38 ps (runs router_14 and router_15).
repair_design -pre_placement -max_wire_length 80

# Legalize, then repair setup on the placed wires
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end

save_stage
