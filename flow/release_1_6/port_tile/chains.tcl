# Scan chains stitched leaf by leaf

# Return the Manhattan distance of two points {name x y}
proc point_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Return a walk through the points of one leaf that starts at the point
# nearest the given one, takes the nearest point each time, and is then
# shortened by reversing stretches of it
proc leaf_walk {points from} {
  set walk [list $from]
  while {[llength $points]} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [point_distance $point [lindex $walk end]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend walk [lindex $points $best]
    set points [lreplace $points $best $best]
  }

  set count [llength $walk]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [lindex $walk [expr {$i - 1}]]
        set b [lindex $walk $i]
        set c [lindex $walk $j]
        set before [point_distance $a $b]
        set after [point_distance $a $c]
        if {$j < $count - 1} {
          set d [lindex $walk [expr {$j + 1}]]
          set before [expr {$before + [point_distance $c $d]}]
          set after [expr {$after + [point_distance $b $d]}]
        }
        if {$after < $before} {
          set walk [concat [lrange $walk 0 [expr {$i - 1}]] [lreverse [lrange $walk $i $j]] [lrange $walk [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  lmap point [lrange $walk 1 end] {lindex $point 0}
}

# Return the net that reaches the first flop of a chain from its scan_in
# port, behind the port's buffer
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[$term getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$term getInst]
      if {![[$inst getMaster] isSequential]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  error "chains: no flop behind scan_in\[$chain\]"
}

# Return the scan flop that drives a flop's SI, through delay cells and
# buffers, or an empty string
proc chain_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {[[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Report the chain links: how many join two leaves, how many of those are
# under the hold target at a corner, and the links' length
proc report_chain_links {label target} {
  set links 0
  set across 0
  set short 0
  set length 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [chain_source $inst]
    if {$source eq ""} {
      continue
    }
    incr links
    lassign [$inst getLocation] x y
    lassign [$source getLocation] source_x source_y
    incr length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {[[$inst findITerm CLK] getNet] ne [[$source findITerm CLK] getNet]} {
      incr across
      if {[get_property [get_pins [$inst getName]/SI] slack_min] < $target} {
        incr short
      }
    }
  }
  puts [format "chains: %s: %d links, %d join two leaves, %d of those under %.1f ps of hold; %.0f um of links" \
    $label $links $across $short $target [expr {$length / 1000.0}]]
}

# Stitch the chains again, each from its scan_in port to its output buffer.
# The scan flops are grouped by their clock leaf. The groups are cut into
# as many columns of equal flop count as there are chains, west to east, by
# their centres, and each column is walked in bands of four rows, turning
# at each end, with each group walked by leaf_walk.
proc stitch_by_leaf {chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band_height [expr {[[$db findMaster $::tap_cell] getHeight] * 4}]

  # group the flops by leaf, each group with its centre
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
    }
  }
  set count 0
  set groups {}
  dict for {leaf points} $leaves {
    set size [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $size}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $size}]
    set band [expr {$y / $band_height}]
    lappend groups [list $points $x $band [expr {$band % 2 ? -$x : $x}]]
    incr count $size
  }

  # order the groups column by column and walk each one
  set order {}
  set column {}
  set taken 0
  set index 0
  set by_x [lsort -integer -index 1 $groups]
  foreach group $by_x {
    lappend column $group
    incr taken [llength [lindex $group 0]]
    if {$taken >= ($index + 1) * $count / $chains || $group eq [lindex $by_x end]} {
      foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $column]] {
        if {[llength $order]} {
          set from [list {} {*}[[lindex $order end] getLocation]]
        } else {
          set from [lindex $entry 0 0]
        }
        lappend order {*}[leaf_walk [lindex $entry 0] $from]
      }
      set column {}
      incr index
    }
  }
  if {[llength $order] != $count} {
    error "chains: ordered [llength $order] of $count scan flops"
  }

  # take the chains off their links and output buffers
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [chain_head $chain]
  }
  set old_nets {}
  foreach inst $order {
    set term [$inst findITerm SI]
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $term disconnect
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "chains: no scan_out_buffer_$chain"
    }
    set term [$buffer findITerm A]
    dict set old_nets [[$term getNet] getName] [$term getNet]
    $term disconnect
  }

  # join each chain in the new order
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [lindex $heads $chain]
    foreach inst [lrange $order $first $last] {
      [$inst findITerm SI] connect $previous
      set term [$inst findITerm QN]
      set previous [$term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        $term connect $previous
      }
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    lassign [[lindex $order $last] getLocation] x y
    $buffer setLocation $x $y
    puts "chains: chain $chain has [expr {$last - $first + 1}] flops"
  }

  # remove the buffers that drove old links alone
  set removed 0
  while {[dict size $old_nets]} {
    set name [lindex [dict keys $old_nets] 0]
    set net [dict get $old_nets $name]
    dict unset old_nets $name
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      dict set old_nets [$input getName] $input
    }
  }
  puts "chains: [dict size $leaves] leaves, $removed buffers of the old links removed"
}
