# Allocator loop cells of the tile

# Grants and column selects come from the top late in the cycle, and the
# requests and credits leave for the top's allocators.
set loop_input_names {va_gnt sa_gnt xb_valid xb_sel xb_vc cfg_cmd_ready}
set loop_output_names {va_req va_port va_vc sa_req sa_port sa_vc sa_tail credit_one credit_two cfg_cmd_valid cfg_cmd_vc}

proc is_register {inst} {
  regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]
}

# Return the nets of the ports of the given names, every bit of a bus
proc port_nets {names} {
  set nets {}
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    regsub {\[[0-9]+\]$} [$term getName] {} base
    if {$base in $names} {
      lappend nets [$term getNet]
      dict set found $base 1
    }
  }
  foreach name $names {
    if {![dict exists $found $name]} {
      error "loop: no port $name"
    }
  }
  return $nets
}

# Return the instances between the loop ports and the registers that take
# or drive them, registers and clock gates included
proc loop_cells {} {
  set cells {}

  # walk forward from the inputs to the first registers
  set nets [port_nets $::loop_input_names]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      dict set cells [$inst getName] $inst
      if {[is_register $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }

  # walk back from the outputs to the registers that drive them
  set nets [port_nets $::loop_output_names]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      dict set cells [$inst getName] $inst
      if {[is_register $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

# Move the loop cells to SLVT. They are a few hundred of some 18,000, far
# under the SLVT limit, and repair never picks SLVT buffers or flops itself,
# so each setup repair is followed by this. Buffers that repair added keep
# their cells, since hold repair may have chosen them for their delay.
proc loop_to_slvt {} {
  set db [ord::get_db]
  set moved 0
  set cells [loop_cells]
  foreach inst $cells {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $base] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr moved
    }
  }
  puts "loop: [llength $cells] cells, $moved moved to SLVT"
}

# Take back a buffer that insert_buffer put in front of one load pin
proc unpad {buffer pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set slash [string last / $pin]
  set load [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
}

# Return the lesser of the setup and hold slack of the paths through a pin
proc loop_balance {pin} {
  set pin [get_pins $pin]
  expr {min([get_property $pin slack_max], [get_property $pin slack_min])}
}

# Return the worst setup or hold slack of the design, in ps
proc design_balance {} {
  expr {min([sta::worst_slack_cmd max], [sta::worst_slack_cmd min]) * 1e12}
}

# Tell whether a change helped: it must raise the balance through its pin,
# and leave no other path of the design worse than that
proc change_helps {before after design} {
  expr {$after > $before && [design_balance] >= min($design, $after) - 0.01}
}

# Return the smaller drives of a cell in its own threshold voltage, largest
# first, and its LVT twin where the slow corner misses hold. SLVT keeps the
# fast corner's delay highest for what the slow corner's setup pays, so a
# miss at the typical or fast corner takes smaller SLVT drives only.
proc slower_masters {master corner} {
  if {![info exists ::drive_families]} {
    set ::drive_families {}
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} [$cell getName] -> base drive flavour]} {
          dict lappend ::drive_families $base,$flavour [list [expr {[$cell getWidth] * [$cell getHeight]}] [$cell getName]]
        }
      }
    }
  }
  set found {}
  if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} [$master getName] -> base drive flavour]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    foreach entry [lsort -integer -decreasing -index 0 [dict get $::drive_families $base,$flavour]] {
      if {[lindex $entry 0] < $area} {
        lappend found [lindex $entry 1]
      }
    }
    if {$flavour eq "SL" && $corner eq "SS"} {
      lappend found ${base}${drive}_ASAP7_75t_L
    }
  }
  return $found
}

# Slow down or pad the short paths from the loop inputs that miss the hold
# target at any corner, and return the number of changes. Each change must
# raise the lesser of the setup and hold slack through the changed pin, so
# that setup and hold are shared out evenly. A cell of the
# path first takes a smaller drive or LVT, which moves a few picoseconds;
# then a buffer goes in front of the earliest pin that pays for it, which
# moves about twenty. The built-in hold repair buffers the shared input
# nets, which costs the long paths of the late selects their setup.
proc pad_loop_holds {target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set changed {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $target -corner $corner] {
      # the input pins of the path, earliest first, and those behind the
      # port buffer, which must stay the port's only load
      set inputs {}
      set candidates {}
      set inside 0
      foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin direction] eq "output"} {
          set inside 1
        } elseif {![$pin is_top_level_port]} {
          lappend inputs [get_full_name $pin]
          if {$inside} {
            lappend candidates [get_full_name $pin]
          }
        }
      }
      set done 0

      # a slower cell of the path, from the end back
      foreach name [lreverse [lrange $inputs 0 end-1]] {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL" || [dict exists $changed [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        set output [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach slower [slower_masters $master $corner] {
          set before [loop_balance $output]
          set design [design_balance]
          $inst swapMaster [$db findMaster $slower]
          if {[change_helps $before [loop_balance $output] $design]} {
            dict set changed [$inst getName] 1
            set done 1
            break
          }
          $inst swapMaster $master
        }
        $inst setDoNotTouch $kept
        if {$done} {
          break
        }
      }
      if {$done} {
        continue
      }

      # a buffer in front of the earliest pin that pays for it
      foreach name $candidates {
        if {[dict exists $changed $name] || [string match loop_hold* $name]} {
          continue
        }
        set before [loop_balance $name]
        set design [design_balance]
        set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name] \
                                     -buffer_name loop_hold -net_name loop_hold]]
        if {[change_helps $before [loop_balance $buffer/A] $design]} {
          set_dont_touch [get_cells $buffer]
          dict set changed $name 1
          break
        }
        unpad $buffer $name
      }
    }
  }
  puts "loop: [dict size $changed] cells slowed or buffered on the loop inputs"
  return [dict size $changed]
}

# Return the larger drives of a cell in its own threshold voltage, smallest
# first, and its SLVT twin
proc faster_masters {master} {
  slower_masters $master SS
  set found {}
  if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} [$master getName] -> base drive flavour]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    foreach entry [lsort -integer -increasing -index 0 [dict get $::drive_families $base,$flavour]] {
      if {[lindex $entry 0] > $area} {
        lappend found [lindex $entry 1]
      }
    }
    if {$flavour ne "SL"} {
      lappend found ${base}${drive}_ASAP7_75t_SL
    }
  }
  return $found
}

# Speed up the long paths from the loop inputs that miss the setup target,
# one cell at a time, where that raises the lesser of the setup and hold
# slack through the cell, and return the number of changes
proc speed_loop_setups {target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set changed {}
  foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $target -corner SS] {
    set outputs {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend outputs [get_full_name $pin]
      }
    }
    foreach output $outputs {
      set inst [$block findInst [string range $output 0 [expr {[string last / $output] - 1}]]]
      if {$inst eq "NULL" || [dict exists $changed [$inst getName]] || [string match loop_hold* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set done 0
      foreach faster [faster_masters $master] {
        set swap [$db findMaster $faster]
        if {$swap eq "NULL"} {
          continue
        }
        set before [loop_balance $output]
        set design [design_balance]
        $inst swapMaster $swap
        if {[change_helps $before [loop_balance $output] $design]} {
          dict set changed [$inst getName] 1
          set done 1
          break
        }
        $inst swapMaster $master
      }
      $inst setDoNotTouch $kept
      if {$done} {
        break
      }
    }
  }
  puts "loop: [dict size $changed] cells sped up on the loop inputs"
  return [dict size $changed]
}

# Return the nets from the loop inputs forward to the registers that take them
proc loop_input_nets {} {
  set nets [port_nets $::loop_input_names]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [is_register $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Repair timing on the rest of the design. The loop input nets get no
# buffers from it: the built-in repair puts whole buffers on each input
# branch for hold, also within setup repair, and takes the setup slack of
# the late selects with them. The loop inputs get their own padding.
proc repair_outside_loop {args} {
  set nets [get_nets [lmap net [loop_input_nets] {$net getName}]]
  set cells {}
  if {"-hold" in $args} {
    set cells [get_cells [lmap inst [loop_cells] {expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]}}]]
  }
  set_dont_touch $nets
  if {[llength $cells]} {
    set_dont_touch $cells
  }
  repair_timing {*}$args
  unset_dont_touch $nets
  if {[llength $cells]} {
    unset_dont_touch $cells
  }
}
