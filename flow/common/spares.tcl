# Spare cells on a routed database

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# Positions of every group, by the naming rule spare_gGG_PP
set spare_positions {
  SDFHx1_ASAP7_75t_R
  TIELOx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R
  NAND2xp5_ASAP7_75t_R
  NOR2xp33_ASAP7_75t_R
  AOI21xp5_ASAP7_75t_R
  OAI21xp5_ASAP7_75t_R
  XOR2xp5_ASAP7_75t_R
  AND2x2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R
  NAND2xp5_ASAP7_75t_L
  BUFx2_ASAP7_75t_L
}

# Record the start: each cell's master and place, each net's wire
proc wire_mark {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc record_start {} {
  set ::start_cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      continue
    }
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::start_wires {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::start_wires [$net getName] [wire_mark $net]
    }
  }
  puts "spares: start has [dict size $::start_cells] cells and [dict size $::start_wires] nets"
}

# Take the fill out, so that spares find free sites
proc remove_fill {} {
  remove_fillers
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
}

# Return the cells whose names match any of the patterns
proc matching_cells {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc middle_of {cells} {
  if {[llength $cells] == 0} {
    error "spares: no cells to place a group by"
  }
  set xs 0.0
  set ys 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($xs / [llength $cells])}] [expr {round($ys / [llength $cells])}]
}

# Split cells into COUNT clusters by place, from seeds spread along x, and
# return each cluster's middle
proc cluster_middles {cells count} {
  set points [lmap inst $cells {middle_of [list $inst]}]
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_gap {}
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set gap [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best $k
          set best_gap $gap
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
      }
    }
  }
  return $centres
}

# Area of placed cells over the core, as the floorplan check counts it
proc core_utilisation {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells || [string match DECAP* [$master getName]] || [$master isBlock]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$::block getCoreArea]
  expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

proc masters_area {masters} {
  set area 0.0
  foreach name $masters {
    if {$name eq "none"} {
      continue
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::microns / $::microns}]
  }
  return $area
}

# Make one group at a place, its cells side by side from there, each named
# by group and position. A position given as none stays empty.
proc make_group {group masters place} {
  lassign $place x y
  set cells {}
  set position -1
  foreach master $masters {
    incr position
    if {$master eq "none"} {
      continue
    }
    set name [format "spare_g%02d_%02d" $group $position]
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
      error "spares: cannot make $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$cell getWidth]}]
    lappend cells $inst
  }
  return $cells
}

# Legalise the spares into free sites, every start cell locked
proc legalise_spares {cells} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Place a group's cells side by side in the free sites of the row nearest to
# a place that holds them all, each row taken with its own orientation. On
# the routed top the legalizer moved groups up to 92 um away, out of free
# rows beside the port buffers.
proc row_spans {} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set height [[lindex [$::block getRows] 0] getBBox]
  set height [$height dy]
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    for {set y [expr {[$cell yMin] - ([$cell yMin] % $height)}]} {$y < [$cell yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$cell xMin] [$cell xMax]]
      }
    }
  }
  set ::row_spans {}
  dict for {y pieces} $rows {
    set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach piece $pieces {
      lassign $piece low high orient step
      set inside [lmap span $cells {expr {[lindex $span 1] > $low && [lindex $span 0] < $high ? $span : [continue]}}]
      lappend ::row_spans [list $y $low $high $orient $step [lsort -integer -index 0 $inside]]
    }
  }
}

proc place_in_rows {cells place} {
  lassign $place x y
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  set index 0
  foreach span $::row_spans {
    lassign $span row_y low high orient step taken
    set gap [expr {abs($row_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set start $low
      foreach free [concat $taken [list [list $high $high]]] {
        lassign $free taken_low taken_high
        set left [expr {$low + (($start - $low + $step - 1) / $step) * $step}]
        set right [expr {$taken_low - $width}]
        set at [expr {min(max($x - $width / 2, $left), $right)}]
        set at [expr {$low + (($at - $low) / $step) * $step}]
        if {$at < $left} {
          incr at $step
        }
        if {$at <= $right} {
          set cost [expr {$gap + abs($at + $width / 2 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $at $row_y $orient $index]
          }
        }
        set start [expr {max($start, $taken_high)}]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no row holds [llength $cells] cells"
  }
  lassign $best cost at row_y orient index
  set span [lindex $::row_spans $index]
  lset span 5 [lsort -integer -index 0 [concat [lindex $span 5] [list [list $at [expr {$at + $width}]]]]]
  lset ::row_spans $index $span
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    incr at [[$inst getMaster] getWidth]
  }
}

# Tell whether a clock net comes from the clock port through buffers alone,
# with no clock gate on the way
set free_clocks {}
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  return [$term getNet]
}

proc ungated {net} {
  set name [$net getName]
  if {[dict exists $::free_clocks $name]} {
    return [dict get $::free_clocks $name]
  }
  set free 0
  if {[llength [$net getBTerms]]} {
    set free 1
  } else {
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {[$term getIoType] eq "OUTPUT" && [string match BUF* [[$driver getMaster] getName]]} {
        set free [ungated [pin_net $driver A]]
      }
    }
  }
  dict set ::free_clocks $name $free
  return $free
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Return the least slack of the registers on a clock leaf, in ps: setup and
# hold at their inputs and setup from their outputs
proc leaf_slack {net} {
  set least 1e6
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pin kinds} {D {slack_min slack_max} SI {slack_min} QN {slack_max}} {
      set sta_pin [get_pins -quiet $name/$pin]
      if {$sta_pin eq ""} {
        continue
      }
      foreach kind $kinds {
        set slack [get_property $sta_pin $kind]
        if {[string is double -strict $slack]} {
          set least [expr {min($least, $slack)}]
        }
      }
    }
  }
  return $least
}

# Connect a group: every data input on the group's tie, outputs open, the
# register's clock on an ungated leaf near it. Of the leaves within 5 um of
# the nearest, one without a spare yet, and then the one whose registers
# have the most slack, takes it, since the leaf's wire is routed again and
# its arrival moves by a picosecond or two.
set touched {}
set spare_leaves {}
set leaf_choices 6
set leaf_reach 5.0
proc connect_group {group cells registers} {
  set tie [lsearch -inline -glob [lmap inst $cells {list [[$inst getMaster] getName] $inst}] TIELO*]
  set tie [lindex $tie 1]
  set net [odb::dbNet_create $::block [format "spare_g%02d_tie" $group]]
  [$tie findITerm L] connect $net
  dict set ::touched [$net getName] 1
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
        $term connect $net
      }
    }
  }
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set nearest {}
    foreach other $registers {
      set clock [pin_net $other CLK]
      if {$clock eq "NULL" || ![ungated $clock]} {
        continue
      }
      set gap [distance $inst $other]
      set name [$clock getName]
      if {![dict exists $nearest $name] || $gap < [lindex [dict get $nearest $name] 0]} {
        dict set nearest $name [list $gap $other $clock]
      }
    }
    if {[dict size $nearest] == 0} {
      error "spares: no ungated clock leaf for [$inst getName]"
    }
    set candidates [lrange [lsort -integer -index 0 [dict values $nearest]] 0 [expr {$::leaf_choices - 1}]]
    set reach [expr {[lindex $candidates 0 0] + $::leaf_reach * $::microns}]
    set best {}
    foreach candidate $candidates {
      lassign $candidate gap other clock
      if {$gap > $reach} {
        continue
      }
      set fresh [expr {![dict exists $::spare_leaves [$clock getName]]}]
      set slack [leaf_slack $clock]
      if {$best eq "" || $fresh > [lindex $best 0] || ($fresh == [lindex $best 0] && $slack > [lindex $best 1])} {
        set best [list $fresh $slack {*}$candidate]
      }
    }
    lassign $best fresh slack gap near clock
    [$inst findITerm CLK] connect $clock
    dict set ::spare_leaves [$clock getName] 1
    dict set ::touched [$clock getName] 1
    puts [format "spares: %s clocked from %s, the leaf of %s %.1f um away, whose registers have %.1f ps" \
      [$inst getName] [$clock getName] [$near getName] [expr {double($gap) / $::microns}] $slack]
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
}

# Route the touched nets again, and any net of a violation that is left
proc reroute {nets bottom top} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(STAGE_OUTPUT).drc.rpt
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type} $text]
    if {$violations == 0} {
      return
    }
    set faulty [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
    puts "spares: $violations routing violations on [llength $faulty] nets, routed again"
    foreach name $faulty {
      set net [$::block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "spares: $violations routing violations"
}

# Count the change against the start, and list it beside the checkpoint
proc count_changes {} {
  file mkdir [file dirname $::env(STAGE_OUTPUT)]
  set listing [open $::env(STAGE_OUTPUT).changes w]
  set counts {added 0 removed 0 resized 0 moved 0}
  set per_master {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} {
      continue
    }
    if {![dict exists $::start_cells $name]} {
      dict incr counts added
      dict incr per_master $master
      puts $listing "added $name $master"
      continue
    }
    lassign [dict get $::start_cells $name] old x y orient
    if {$master ne $old} {
      dict incr counts resized
      puts $listing "resized $name $old $master"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts moved
      puts $listing "moved $name"
    }
  }
  dict for {name entry} $::start_cells {
    if {[$::block findInst $name] eq "NULL"} {
      dict incr counts removed
      puts $listing "removed $name"
    }
  }
  set rerouted 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::start_wires $name] || [dict get $::start_wires $name] ne [wire_mark $net])} {
      incr rerouted
      puts $listing "rerouted $name"
    }
  }
  close $listing
  dict for {kind count} $counts {
    puts "spares: cells $kind $count"
  }
  foreach master [lsort [dict keys $per_master]] {
    puts "spares: added [dict get $per_master $master] $master"
  }
  puts "spares: nets rerouted $rerouted"
}

# List each group's place and spread, for the run record
proc report_groups {groups} {
  foreach {group cells} $groups {
    set box [[lindex $cells 0] getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach inst $cells {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    puts [format "spares: group %02d of %d cells at (%.2f, %.2f) um, spread %.2f x %.2f um" $group [llength $cells] \
      [expr {double($x0) / $::microns}] [expr {double($y0) / $::microns}] \
      [expr {double($x1 - $x0) / $::microns}] [expr {double($y1 - $y0) / $::microns}]]
  }
}
