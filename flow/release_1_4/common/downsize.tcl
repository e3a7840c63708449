# Downsizing where slack allows

# Tell whether a cell ends a cone: a register, a clock gate or a block
proc cone_end {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

# Return the names of the cells in the cone of the given nets, forward to
# the registers and blocks that take them, or back to those that drive them
proc cone_cells {nets direction} {
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {($direction eq "forward" && ![$term isInputSignal]) || ($direction eq "back" && ![$term isOutputSignal])} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      dict set cells [$inst getName] 1
      if {[cone_end $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {($direction eq "forward" && [$pin isOutputSignal]) || ($direction eq "back" && [$pin isInputSignal])} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Return the next smaller drive of a cell in its own family and threshold
# voltage, or nothing
proc smaller_master {master} {
  if {![info exists ::size_families]} {
    set ::size_families {}
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} [$cell getName] -> base drive flavour]} {
          dict lappend ::size_families $base,$flavour [list [expr {[$cell getWidth] * [$cell getHeight]}] [$cell getName]]
        }
      }
    }
  }
  if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} [$master getName] -> base drive flavour]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach entry [lsort -integer -decreasing -index 0 [dict get $::size_families $base,$flavour]] {
    if {[lindex $entry 0] < $area && ![dont_use_master [lindex $entry 1]]} {
      return [lindex $entry 1]
    }
  }
  return {}
}

proc dont_use_master {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return the worst setup slack through a cell's outputs, in ps, and the
# worst ratio of slew to its limit there
proc output_state {inst} {
  set slack 1e6
  set slew 0.0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max] / $::slew_limit)}]
    }
  }
  return [list $slack $slew]
}

# Take each combinational cell outside the kept ones one drive down, where
# the setup slack through it stays above the margin and its loads' slew
# under the share of the limit, and return the number of cells changed.
# Cells of the clock network and cells marked dont_touch stay.
proc downsize_outside {kept setup_margin slew_share rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set keep {}
  foreach name $kept {
    dict set keep $name 1
  }
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach term [$net getITerms] {
        dict set clock_cells [[$term getInst] getName] 1
      }
    }
  }
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $keep $name] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]
          || [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set smaller [smaller_master $master]
      if {$smaller eq ""} {
        continue
      }
      lassign [output_state $inst] slack slew
      if {$slack < 2 * $setup_margin} {
        continue
      }
      $inst swapMaster [$db findMaster $smaller]
      lassign [output_state $inst] slack slew
      if {$slack < $setup_margin || $slew > $slew_share} {
        $inst swapMaster $master
        continue
      }
      dict set changed $name 1
      incr count
    }
    puts "downsize: round $round took $count cells one drive down"
    if {$count == 0} {
      break
    }
  }
  return [dict size $changed]
}
