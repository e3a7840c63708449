# Tile budgets from the tile's constraints and views

# Read the port delays of the tile's constraints in one mode. The commands
# that set them run in a child interpreter against stubs, so the figures
# come from the file itself, and a command that the stubs do not know
# stops the stage.
namespace eval tile_budget {
  variable objects {}
  variable delays {}
  variable uncertainties {}
  variable period ""
  variable count 0

  proc token {patterns} {
    variable objects
    variable count
    set name @[incr count]
    dict set objects $name $patterns
    return $name
  }

  proc get_ports {args} {
    if {[llength $args] == 0 || [string match -* [lindex $args 0]]} {
      error "get_ports $args: only plain patterns are read"
    }
    token [concat {*}$args]
  }
  proc all_inputs {args} { token * }
  proc all_outputs {args} { token * }
  proc get_clocks {args} { return clock }
  proc ignore {args} {}
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "source $file: only the sign-off helper is read"
    }
  }
  proc at_mean_arrival {clock} { list -clock $clock }

  proc create_clock {args} {
    variable period
    set at [lsearch -exact $args -period]
    if {$at < 0} {
      error "create_clock: no period"
    }
    set period [lindex $args [expr {$at + 1}]]
  }

  proc uncertainty {args} {
    variable uncertainties
    set sides {setup hold}
    foreach word $args {
      switch -- $word {
        -setup { set sides setup }
        -hold { set sides hold }
        default {
          if {[string is double -strict $word]} {
            foreach side $sides {
              dict set uncertainties $side $word
            }
          }
        }
      }
    }
  }

  proc delay {kind args} {
    variable delays
    set sides {}
    set words {}
    while {[llength $args]} {
      set args [lassign $args word]
      switch -- $word {
        -clock - -reference_pin { set args [lrange $args 1 end] }
        -max { lappend sides max }
        -min { lappend sides min }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "set_${kind}_delay: option $word is not read"
          }
          lappend words $word
        }
      }
    }
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
      error "set_${kind}_delay $words: expected a delay and one port list"
    }
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    lappend delays [list $kind $sides {*}$words]
  }
}

proc read_tile_budgets {sdc mode} {
  set tile_budget::objects {}
  set tile_budget::delays {}
  set tile_budget::uncertainties {}
  set tile_budget::period ""
  set child [interp create]
  $child eval { rename unknown {} }
  foreach command {get_ports get_clocks all_inputs all_outputs create_clock source at_mean_arrival} {
    interp alias $child $command {} tile_budget::$command
  }
  foreach command {set_case_analysis set_timing_derate set_driving_cell set_load} {
    interp alias $child $command {} tile_budget::ignore
  }
  interp alias $child set_clock_uncertainty {} tile_budget::uncertainty
  interp alias $child set_input_delay {} tile_budget::delay input
  interp alias $child set_output_delay {} tile_budget::delay output
  $child eval [list set ::SIGNOFF_MODE $mode]
  $child eval { set ::clock_tree_built 1 }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set status [catch { $child eval $text } message]
  interp delete $child
  if {$status} {
    error "budgets: $sdc in mode $mode: $message"
  }
  foreach side {setup hold} {
    if {![dict exists $tile_budget::uncertainties $side]} {
      error "budgets: $sdc in mode $mode sets no $side uncertainty"
    }
  }
  set delays [lmap delay $tile_budget::delays {
    lassign $delay kind sides value token
    list $kind $sides $value [dict get $tile_budget::objects $token]
  }]
  dict create period $tile_budget::period uncertainties $tile_budget::uncertainties delays $delays
}

# A pattern as the timer reads it: brackets are a bus index, and a pattern
# without one also names every bit of a bus
proc port_matches {pattern port} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set bus [regsub {\[\d+\]$} $port {}]
  expr {[string match $pattern $port] || [string match $pattern $bus]}
}

# Return {max min} of one tile port, the last delay that names it winning
proc port_budget {budgets direction port} {
  set found [dict create]
  foreach delay [dict get $budgets delays] {
    lassign $delay kind sides value patterns
    if {$kind ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[port_matches $pattern $port]} {
        foreach side $sides {
          dict set found $side $value
        }
      }
    }
  }
  if {![dict exists $found max] || ![dict exists $found min]} {
    return {}
  }
  list [dict get $found max] [dict get $found min]
}

# Read the tile view's clock tree delay (max_clock_tree_path or
# min_clock_tree_path) at the slew at its clock pin
proc view_clock_tree {lib kind slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "budgets: no ${kind}_clock_tree_path in $lib"
  }
  set table [string first "lu_table_template($template)" $text]
  if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
    error "budgets: no template $template in $lib"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set at 0
  while {$at < [llength $slews] - 2 && [lindex $slews [expr {$at + 1}]] < $slew} {
    incr at
  }
  lassign [lrange $slews $at [expr {$at + 1}]] s0 s1
  lassign [lrange $delays $at [expr {$at + 1}]] d0 d1
  expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}
