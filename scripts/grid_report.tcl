# Power grid report of one level

set level $::env(GRID_LEVEL)
puts "grid: reading $::env(GRID_DATABASE)"
read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc fixed {value} {
  format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]
}

# Return the most common value of a list
proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set most 0
  dict for {value count} $counts {
    if {$count > $most} {
      set best $value
      set most $count
    }
  }
  return $best
}

# Return the cut layer, rows x columns and cut pitch of a via, from its cut shapes
proc via_array {via} {
  set cut ""
  set xs {}
  set ys {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      continue
    }
    set cut [$layer getName]
    lappend xs [$shape xMin]
    lappend ys [$shape yMin]
  }
  if {$cut eq ""} {
    error "grid: via [$via getName] has no cut"
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pitches {}
  foreach values [list $xs $ys] {
    if {[llength $values] > 1} {
      lappend pitches [fixed [um [expr {[lindex $values 1] - [lindex $values 0]}]]]
    }
  }
  set pitch [expr {[llength $pitches] ? [join [lsort -unique $pitches] " x "] : "-"}]
  return [list $cut "[llength $ys] x [llength $xs]" $pitch]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# Collect the straps and vias of both supplies
set layers {}
set vias [dict create]
set via_shapes [dict create]
set pads [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid: no net $net_name in $level"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set name [$via getName]
        if {![dict exists $via_shapes $name]} {
          dict set via_shapes $name [via_array $via]
        }
        lassign [dict get $via_shapes $name] cut array pitch
        dict incr vias [list $cut $array $pitch $net_name]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width_x [um [$box getDX]]
      set width_y [um [$box getDY]]

      # Count the short pieces that via stacks leave on a layer as landing pads
      if {max($width_x, $width_y) < 1.0} {
        dict incr pads $layer
        continue
      }
      if {$width_x >= $width_y} {
        set direction horizontal
        set width $width_y
        set centre [expr {[um [$box yMin]] + $width / 2}]
        set offset [expr {$centre - $core_y}]
      } else {
        set direction vertical
        set width $width_x
        set centre [expr {[um [$box xMin]] + $width / 2}]
        set offset [expr {$centre - $core_x}]
      }
      if {$layer ni $layers} {
        lappend layers $layer
      }
      dict lappend strap($layer) $net_name [list $direction [fixed $width] [fixed $centre] [fixed $offset]]
      set area($layer) [expr {[info exists area($layer)] ? $area($layer) + $width_x * $width_y : $width_x * $width_y}]
    }
  }
}

# Report the outline
set report [open $::env(GRID_REPORT) w]
proc out {line} {
  puts $::report $line
  puts "grid: $line"
}
out "level $level, database $::env(GRID_DATABASE)"
out [format "die %.3f x %.3f um, core from (%.3f, %.3f) um" [um [$die dx]] [um [$die dy]] $core_x $core_y]

# Report each layer's straps: width, count, same-net pitch, first centre and share
out [format "%-6s %-4s %-10s %8s %6s %10s %10s %8s" layer net direction width_um count pitch_um offset_um share]
foreach layer [lsort -dictionary $layers] {
  foreach net_name {VDD VSS} {
    if {![dict exists $strap($layer) $net_name]} {
      continue
    }
    set pieces [dict get $strap($layer) $net_name]
    set direction [most_common [lmap piece $pieces {lindex $piece 0}]]
    set width [most_common [lmap piece $pieces {lindex $piece 1}]]
    set centres [lsort -real -unique [lmap piece $pieces {
      if {[lindex $piece 0] ne $direction || [lindex $piece 1] != $width} continue
      lindex $piece 2
    }]]
    set offsets [lsort -real [lmap piece $pieces {
      if {[lindex $piece 0] ne $direction || [lindex $piece 1] != $width} continue
      lindex $piece 3
    }]]
    set steps {}
    for {set k 1} {$k < [llength $centres]} {incr k} {
      lappend steps [fixed [expr {[lindex $centres $k] - [lindex $centres [expr {$k - 1}]]}]]
    }
    set pitch [expr {[llength $steps] ? [most_common $steps] : "-"}]
    set share [format %.1f%% [expr {100.0 * $area($layer) / $die_area}]]
    out [format "%-6s %-4s %-10s %8s %6d %10s %10s %8s" $layer $net_name $direction $width \
      [llength $centres] $pitch [fixed [lindex $offsets 0]] [expr {$net_name eq "VDD" ? $share : ""}]]
  }
}
out "offset: first strap centre from the core edge, share: both supplies' straps over the die area"
dict for {layer count} $pads {
  out "$layer: $count via landing pads"
}

# Report the via arrays by cut layer and size
out [format "%-6s %-8s %-14s %-4s %8s" cut array cut_pitch_um net count]
foreach key [lsort -dictionary [dict keys $vias]] {
  lassign $key cut array pitch net_name
  out [format "%-6s %-8s %-14s %-4s %8d" $cut $array $pitch $net_name [dict get $vias $key]]
}

# Report the bumps and their feed points on the M9 straps of their own net
if {[info exists ::env(GRID_BUMPS)]} {
  set stream [open $::env(GRID_BUMPS)]
  set header [split [gets $stream] ,]
  set bumps {}
  while {[gets $stream line] >= 0} {
    if {$line ne ""} {
      lappend bumps [split $line ,]
    }
  }
  close $stream
  if {$header ne {column row x_um y_um net feed_points} || [llength $bumps] == 0} {
    error "grid: $::env(GRID_BUMPS) is not a bump list"
  }
  set m9 {}
  if {[info exists strap(M9)]} {
    set m9 $strap(M9)
  }
  out [format "%-6s %-4s %8s %8s %-4s %6s %14s" column row x_um y_um net points strap_offset_um]
  foreach bump $bumps {
    lassign $bump column row x y net_name points
    set nearest ""
    foreach piece [expr {[dict exists $m9 $net_name] ? [dict get $m9 $net_name] : {}}] {
      set offset [expr {[lindex $piece 2] - $x}]
      if {$nearest eq "" || abs($offset) < abs($nearest)} {
        set nearest $offset
      }
    }
    if {$nearest eq ""} {
      error "grid: no $net_name strap on M9 for the bump at ($x, $y)"
    }
    out [format "%-6s %-4s %8s %8s %-4s %6s %14s" $column $row $x $y $net_name $points [fixed $nearest]]
  }
  foreach net_name {VDD VSS} {
    set count 0
    set total 0
    foreach bump $bumps {
      if {[lindex $bump 4] eq $net_name} {
        incr count
        incr total [lindex $bump 5]
      }
    }
    out "bumps $net_name: $count, $total feed points"
  }
}

close $report
puts "grid: wrote $::env(GRID_REPORT)"
