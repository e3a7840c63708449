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
