# Router tile budget ECO on the routed database, release 1.6

source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl
source $::env(FLOW_DIR)/release_1_6/router/tile_budgets.tcl
set started [clock seconds]

# Read both corners, each with the tile's view of that corner
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_LIB_DIR)/port_tile_$corner.lib
}
read_db $::env(STAGE_INPUT)

# Constraints behind the built tree
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_dont_use $dont_use_cells

# Plain stand-ins for the layout tool's own extraction and layer ranges,
# replaced by the files of its commands and settings that the make include
# names
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
proc keep_on_layers {nets layers} {
  puts "long nets: no layer range set for [llength $nets] nets"
}
set design router
foreach file {LAYOUT_PROCS LAYOUT_HOOKS} {
  if {[info exists ::env($file)] && $::env($file) ne ""} {
    source $::env($file)
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Read the constraints in one mode
proc constrain {mode} {
  set ::SIGNOFF_MODE $mode
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
constrain func

proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "budgets: no $side path at $corner"
  }
  get_property [lindex $ends 0] slack
}

proc report_corners {label} {
  set figures {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set slack [corner_slack $corner $side]
      dict set figures $corner $side $slack
      puts [format "budgets: %s %s %s %.1f ps" $label $corner [dict get {max setup min hold} $side] $slack]
    }
  }
  return $figures
}

# Read the tile budgets of every mode
set tile_sdc $::env(TILE_SDC)
set modes {func shift}
set budgets {}
foreach mode $modes {
  dict set budgets $mode [read_tile_budgets $tile_sdc $mode]
  puts "budgets: $tile_sdc in mode $mode, [llength [dict get $budgets $mode delays]] port delays"
}

# Guards of the budget check, in ps
set setup_guard 10.0
set hold_guard 5.0

# Aim past the guards, since this session's extraction and sign-off's read
# the windows differently. On release 1.5's top, with the ports counted as
# below, sign-off read setup at the tile inputs and the link outputs up to
# 5.7 ps worse than this session near their budgets, and at outputs that
# the top's registers or another tile capture up to 19 ps worse
# (scan_out[3] of u_tile2, through eight BUFx2 repeaters), since it lumps
# the wire of each long net.
# It read hold up to 3.4 ps worse at the spine and credit inputs and 6 ps
# at tx_credit, and at the loop inputs up to 15.1 ps worse on release
# 1.6's top (u_tile1/va_gnt[3], run router_59).
set setup_margin 6.0
set output_setup_margin 20.0

# The configuration inputs run from the decoder at the die's west side to
# every tile, and on the mended tile sign-off read cfg_index[1] of u_tile4
# 10.5 ps worse than this session (run router_46), so they aim for 14 ps.
set input_setup_margins {
  cfg_*  14.0
}
proc input_setup_margin {port} {
  foreach {pattern margin} $::input_setup_margins {
    if {[port_matches $pattern $port]} {
      return $margin
    }
  }
  return $::setup_margin
}
set hold_margins {
  va_gnt*        17.0
  sa_gnt         17.0
  xb_*           17.0
  cfg_cmd_ready  17.0
  tx_credit*      6.5
  tx_ready        6.5
  *               4.0
}
proc hold_margin {port} {
  foreach {pattern margin} $::hold_margins {
    if {[port_matches $pattern $port]} {
      return $margin
    }
  }
}

# Find each tile copy's reference register in the tile's view: its clock
# tree path at the slew that the top gives the clock pin, late and early
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "budgets: no rising clock arrival at [get_full_name $pin] at $scene"
  }
  list $early $late
}

proc tile_references {} {
  set references {}
  foreach tile [get_cells -filter "ref_name == port_tile"] {
    set name [get_full_name $tile]
    set clock [get_pins $name/clk]
    set figures {}
    foreach corner {SS FF} slew [list [get_property $clock slew_max] [get_property $clock slew_min]] {
      set lib $::env(TILE_LIB_DIR)/port_tile_$corner.lib
      lassign [clock_arrival $clock $corner] early late
      lappend figures [expr {$late + [view_clock_tree $lib max $slew]}] [expr {$early + [view_clock_tree $lib min $slew]}]
    }
    dict set references $name $figures
  }
  if {[dict size $references] != 8} {
    error "budgets: found [dict size $references] port_tile instances, expected 8"
  }
  return $references
}

# The flat check counts the router's port delays from the register nearest
# the mean over both levels, which is a tile register, since the tiles hold
# 97% of the registers, and this session counts them from the top's own.
# Shift the windows of pins whose path runs to or from a port by the gap
# between that register and the mean of the tile references.
proc port_shifts {references} {
  set words [at_mean_arrival clk]
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  lassign [clock_arrival $pin SS] early_ss late_ss
  lassign [clock_arrival $pin FF] early_ff late_ff
  set sums {0 0 0 0}
  dict for {tile figures} $references {
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
  }
  set count [dict size $references]
  lmap sum $sums own [list $late_ss $early_ss $late_ff $early_ff] {expr {$sum / $count - $own}}
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Return a pin's latest and earliest arrival, for an output the earliest
# setup and the latest hold required time, as the check reads them
proc pin_window {pin direction} {
  set late ""
  set early ""
  foreach edge {rise fall} {
    set arrival_max [get_property $pin arrival_max_$edge]
    set arrival_min [get_property $pin arrival_min_$edge]
    if {$direction eq "output"} {
      set slack_max [get_property $pin slack_max_$edge]
      set slack_min [get_property $pin slack_min_$edge]
      if {[finite $arrival_max] && [finite $slack_max]} {
        set value [expr {$arrival_max + $slack_max}]
        if {$late eq "" || $value < $late} { set late $value }
      }
      if {[finite $arrival_min] && [finite $slack_min]} {
        set value [expr {$arrival_min - $slack_min}]
        if {$early eq "" || $value > $early} { set early $value }
      }
    } else {
      if {[finite $arrival_max] && ($late eq "" || $arrival_max > $late)} { set late $arrival_max }
      if {[finite $arrival_min] && ($early eq "" || $arrival_min < $early)} { set early $arrival_min }
    }
  }
  list $late $early
}

# Return 1 where the worst path through a pin starts or ends at a port
proc via_port {pin side} {
  set corner [dict get {max SS min FF} $side]
  set path [lindex [find_timing_paths -through $pin -path_delay $side -corner $corner] 0]
  if {$path eq ""} {
    return 0
  }
  expr {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]}
}

# Return a pin's setup and hold margins to its budgets with their guards
proc pin_margins {name} {
  lassign [dict get $::pins $name] tile direction budget_max budget_min shift_max shift_min
  lassign [pin_window [get_pins $name] $direction] late early
  lassign [dict get $::references $tile] late_ss early_ss late_ff early_ff
  set period $::period
  set setup ""
  set hold ""
  if {$direction eq "input"} {
    if {$late ne ""} { set setup [expr {$budget_max - ($late + $shift_max - $late_ss + $::setup_guard)}] }
    if {$early ne ""} { set hold [expr {($early + $shift_min - $early_ff - $::hold_guard) - $budget_min}] }
  } else {
    if {$late ne ""} { set setup [expr {($late + $shift_max - $early_ss) - ($period - $budget_max - $::setup_uncertainty + $::setup_guard)}] }
    if {$early ne ""} { set hold [expr {(-$budget_min + $::hold_uncertainty) - ($early + $shift_min - $late_ff + $::hold_guard)}] }
  }
  list $setup $hold
}

# Measure every tile pin in every mode. Each pin keeps its worst margin on
# each side and its aims, and a pin that no signal reaches or that nothing
# at the top loads is left out, as in the check.
proc measure {label} {
  set worst {}
  set found {}
  foreach mode $::modes {
    set ::pins {}
    constrain $mode
    set budget [dict get $::budgets $mode]
    set ::period [dict get $budget period]
    set ::setup_uncertainty [dict get $budget uncertainties setup]
    set ::hold_uncertainty [dict get $budget uncertainties hold]
    set ::references [tile_references]
    lassign [port_shifts $::references] late_ss early_ss late_ff early_ff
    foreach tile [dict keys $::references] {
      foreach pin [get_pins $tile/*] {
        if {[get_property $pin is_clock]} {
          continue
        }
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        set limits [port_budget $budget $direction $port]
        if {[llength $limits] == 0} {
          continue
        }
        set name [get_full_name $pin]
        set setup_port [via_port $pin max]
        set hold_port [via_port $pin min]
        if {$direction eq "input"} {
          set shifts [list [expr {$setup_port ? $late_ss : 0}] [expr {$hold_port ? $early_ff : 0}]]
        } else {
          set shifts [list [expr {$setup_port ? $early_ss : 0}] [expr {$hold_port ? $late_ff : 0}]]
        }
        dict set ::pins $name [list $tile $direction {*}$limits {*}$shifts]
        lassign [pin_margins $name] setup hold
        if {$setup eq "" && $hold eq ""} {
          continue
        }
        set aim [expr {$direction eq "output" && !$setup_port ? $::output_setup_margin : [input_setup_margin $port]}]
        if {[dict exists $worst $name]} {
          lassign [dict get $worst $name] - - old_setup old_hold
          if {$old_setup ne "" && ($setup eq "" || $old_setup < $setup)} { set setup $old_setup }
          if {$old_hold ne "" && ($hold eq "" || $old_hold < $hold)} { set hold $old_hold }
        }
        dict set worst $name [list $aim [hold_margin $port] $setup $hold]
      }
    }
    dict set found $mode $::pins
    puts [format "budgets: %s, %s, ports shifted by %.1f and %.1f ps at SS, %.1f and %.1f ps at FF" \
      $label $mode $late_ss $early_ss $late_ff $early_ff]
  }

  # Count the pins short of the guards and of the aims
  set short 0
  set under 0
  dict for {name entry} $worst {
    lassign $entry setup_aim hold_aim setup hold
    if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
      incr short
    }
    if {($setup ne "" && $setup < $setup_aim) || ($hold ne "" && $hold < $hold_aim)} {
      incr under
    }
  }
  if {[dict size $worst] == 0} {
    error "budgets: no tile pin has a window and a budget"
  }
  puts "budgets: $label, [dict size $worst] tile pins measured, $short short of the guards, $under under the aims"
  constrain func
  set budget [dict get $::budgets func]
  set ::period [dict get $budget period]
  set ::setup_uncertainty [dict get $budget uncertainties setup]
  set ::hold_uncertainty [dict get $budget uncertainties hold]
  set ::references [tile_references]
  set ::pins [dict get $found func]
  return $worst
}

# List the pins under their aims, worst first
proc under_aims {measured} {
  set found {}
  dict for {name entry} $measured {
    lassign $entry setup_aim hold_aim setup hold
    if {$setup ne "" && $setup < $setup_aim} {
      lappend found [list [expr {$setup - $setup_aim}] $name setup]
    }
    if {$hold ne "" && $hold < $hold_aim} {
      lappend found [list [expr {$hold - $hold_aim}] $name hold]
    }
  }
  lsort -real -index 0 $found
}

# Time the extracted layout as routed
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
set top_before [report_corners before]
set before [measure before]

# Print the pins under their aims
proc report_under {label measured} {
  foreach entry [under_aims $measured] {
    lassign $entry gap name side
    lassign [dict get $measured $name] setup_aim hold_aim setup hold
    puts [format "budgets: %s %-24s %-5s margin %6.1f ps, aim %4.1f ps" $label $name $side \
      [expr {$side eq "setup" ? $setup : $hold}] [expr {$side eq "setup" ? $setup_aim : $hold_aim}]]
  }
}
report_under before $before

# Watch every pin within 10 ps of an aim, so that no repair takes one of
# them under its aim
set watch_band 10.0
proc watch_pins {measured} {
  set ::watch {}
  dict for {name entry} $measured {
    lassign $entry setup_aim hold_aim setup hold
    if {($setup ne "" && $setup < $setup_aim + $::watch_band) || ($hold ne "" && $hold < $hold_aim + $::watch_band)} {
      dict set ::watch $name [list $setup_aim $hold_aim]
    }
  }
  puts "budgets: watching [dict size $::watch] pins within $::watch_band ps of an aim"
}

proc watched_margins {} {
  set found {}
  dict for {name aims} $::watch {
    dict set found $name [pin_margins $name]
  }
  return $found
}

# Return 1 where no watched pin other than the one repaired fell under its
# aim, or further under it
proc watch_holds {old new target} {
  dict for {name aims} $::watch {
    if {$name eq $target} {
      continue
    }
    foreach aim $aims before [dict get $old $name] after [dict get $new $name] {
      if {$after ne "" && $after < $aim && $after < $before - 0.05} {
        return 0
      }
    }
  }
  return 1
}

# The top's own timing on the paths that a change touches keeps these
# floors, or what it had where it had less: the flat check's setup floor,
# and hold at FF above sign-off's floor of 8 ps
set setup_floor 40.0
set hold_floor 10.0

proc worst_through {pins side} {
  set corner [dict get {max SS min FF} $side]
  set path [lindex [find_timing_paths -through $pins -path_delay $side -corner $corner] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

proc top_holds {old new floor} {
  expr {$old eq "" || $new eq "" || $new >= min($old, $floor) - 0.05}
}

# Faster cells of the same function, the footprint kept first: the next
# threshold down where the cell may take it, then up to three larger
# drives up to x12, since some larger drives are slower (BUFx4 against
# BUFx3). A delay cell steps to the next shorter one instead, and the
# shortest back to the port buffer of its width that the hold stage took
# out: on the mended tile the hold stage put HB2xp67 on every tile's
# tx_credit[1], and HB1xp67 left them 21 to 29 ps short (run router_46).
set flavours {R L SL}
set delay_cells {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive flavour]} {
      set value [string map {p . f .1} $drive]
      if {[string index $value 0] eq "."} { set value 0$value }
      dict lappend sizes "$base $flavour" [list $value [$master getName]]
    }
  }
}
proc allowed {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  expr {[llength [get_lib_cells -quiet */$master]] > 0}
}
proc faster_cells {master} {
  if {![regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive flavour]} {
    return {}
  }
  set at [lsearch -exact $::delay_cells ${base}x$drive]
  if {$at >= 0} {
    set shorter [lindex $::delay_cells [expr {$at + 1}]]
    if {$shorter eq ""} {
      return [list BUFx2_ASAP7_75t_$flavour]
    }
    return [list ${shorter}_ASAP7_75t_$flavour]
  }
  set found {}
  set next [lindex $::flavours [expr {[lsearch -exact $::flavours $flavour] + 1}]]
  if {$next ne "" && [allowed ${base}x${drive}_ASAP7_75t_$next]} {
    lappend found ${base}x${drive}_ASAP7_75t_$next
  }
  set own [lindex [lsearch -inline -index 1 [dict get $::sizes "$base $flavour"] $master] 0]
  set larger 0
  foreach size [lsort -real -index 0 [dict get $::sizes "$base $flavour"]] {
    lassign $size value name
    if {$value > $own && $value <= 12.1 && [allowed $name] && [incr larger] <= 3} {
      lappend found $name
    }
  }
  return $found
}

proc worst_path {pin side} {
  set corner [dict get {max SS min FF} $side]
  lindex [find_timing_paths -through $pin -path_delay $side -corner $corner] 0
}

# Return the path of the latest arrival at an input pin, of either edge.
# The worst slack through a tile input can come on the other edge than the
# latest arrival, which the budget counts, and on u_tile4/va_gnt[2] every
# cell of that path then gained 0.0 ps.
proc latest_path {pin} {
  set found ""
  set latest ""
  foreach edge {-rise_through -fall_through} {
    set path [lindex [find_timing_paths $edge $pin -path_delay max -corner SS] 0]
    if {$path eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set arrival [get_property $point arrival]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
          set found $path
        }
      }
    }
  }
  return $found
}

# Return the top's cells on the worst setup path through a tile pin, on the
# pin's side of the top, slowest stage first
proc path_stages {name} {
  set pin [get_pins $name]
  set direction [get_property $pin direction]
  set path [worst_path $pin max]
  if {$direction eq "input"} {
    set path [latest_path $pin]
  }
  if {$path eq ""} {
    return {}
  }
  set stages {}
  set passed 0
  set last ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_full_name $point_pin] eq $name} {
      set passed 1
      set last $arrival
      continue
    }
    if {[get_property $point_pin is_port]} {
      set last $arrival
      continue
    }
    if {[get_property $point_pin direction] ne "output"} {
      continue
    }
    set inst [get_property $point_pin instance]
    if {$last ne "" && $passed == ($direction eq "output") && [get_property $inst ref_name] ne "port_tile"} {
      lappend stages [list [expr {$arrival - $last}] [get_full_name $inst]]
    }
    set last $arrival
  }
  lmap stage [lsort -real -decreasing -index 0 $stages] { lindex $stage 1 }
}

# Note the signal nets of a cell, to be routed again
proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set ::touched [[$iterm getNet] getName] 1
    }
  }
}

# Make one cell on a pin's path faster and keep the change only where the
# pin gains, no watched pin falls under its aim and the top's paths through
# the cell keep their floors
proc try_faster {cell target} {
  set inst [$::block findInst $cell]
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
  }
  set outputs [get_pins -quiet $cell/* -filter "direction == output"]
  set old_margin [lindex [pin_margins $target] 0]
  set old_watch [watched_margins]
  set old_setup [expr {[llength $drivers] ? [worst_through $drivers max] : ""}]
  set old_hold [worst_through $outputs min]
  set kept_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach faster [faster_cells $master] {
    replace_cell [get_cells $cell] $faster
    set gain [expr {[lindex [pin_margins $target] 0] - $old_margin}]
    set new_setup [expr {[llength $drivers] ? [worst_through $drivers max] : ""}]
    set new_hold [worst_through $outputs min]
    set reason ""
    if {$gain < 0.5} {
      set reason [format "gains %.1f ps" $gain]
    } elseif {![watch_holds $old_watch [watched_margins] $target]} {
      set reason "takes a watched pin under its aim"
    } elseif {![top_holds $old_setup $new_setup $::setup_floor]} {
      set reason [format "leaves %.1f ps of setup before it" $new_setup]
    } elseif {![top_holds $old_hold $new_hold $::hold_floor]} {
      set reason [format "leaves %.1f ps of hold behind it" $new_hold]
    } else {
      $inst setDoNotTouch $kept_touch
      dict set ::changed $cell 1
      if {![dict exists $::originals $cell]} {
        dict set ::originals $cell $master
      }

      # A threshold swap keeps the cell's outline and pins, and its wires
      if {[regsub {_ASAP7_75t_\w+$} $faster {}] ne [regsub {_ASAP7_75t_\w+$} $master {}]} {
        touch_cell $inst
      }
      puts [format "budgets: %s %s to %s for %s, %+.1f ps" $cell $master $faster $target $gain]
      return 1
    }
    if {$reason ne ""} {
      puts "budgets: $cell stays $master, since $faster $reason"
    }
    replace_cell [get_cells $cell] $master
  }
  $inst setDoNotTouch $kept_touch
  return 0
}

# Speed up the top's side of a pin, slowest stage first, until the pin
# reaches its aim or no cell on its path gains
proc speed_up {name aim} {
  for {set step 0} {$step < 40} {incr step} {
    if {[lindex [pin_margins $name] 0] >= $aim} {
      return 1
    }
    set kept 0
    foreach cell [path_stages $name] {
      if {[try_faster $cell $name]} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      return 0
    }
  }
  return 0
}

# Insert a buffer before some load pins of a net, at a place in microns.
# Nets under dont_touch, such as the spine's, are opened for the edit.
proc buffer_loads {cell loads place name} {
  set net [[lindex $loads 0] getNet]
  set kept_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location $place -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  set output [[$inst findITerm Y] getNet]
  $net setDoNotTouch $kept_touch
  $output setDoNotTouch $kept_touch
  $inst setDoNotTouch $kept_touch
  dict set ::touched [$net getName] 1
  dict set ::touched [$output getName] 1
  dict set ::added [$inst getName] [list [expr {round([lindex $place 0] * $::microns)}] [expr {round([lindex $place 1] * $::microns)}]]
  return $inst
}

# Take an inserted buffer out again and join its loads to its input net
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load $loads {
    $load disconnect
  }
  dict unset ::touched [$output getName]
  dict unset ::added [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $input
  }
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::microns}] [expr {double($y) / $::microns}]
}

# Drive a link output's port buffer straight from the tile pin where the
# buffer stands beside the pin but hangs behind cells that carry the signal
# elsewhere first, and put the pin's other loads behind a buffer at the pin.
# That buffer joins the port buffer's strip, since the legaliser keeps other
# cells out of the strips and took it 59 um away.
set port_reach 10.0
set branch_buffer_cell BUFx4f_ASAP7_75t_R
proc bypass_to_port {name} {
  set path [worst_path [get_pins $name] max]
  if {$path eq "" || ![get_property [get_property $path endpoint] is_port]} {
    return 0
  }
  set port [$::block findBTerm [get_full_name [get_property $path endpoint]]]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set pin [$::block findITerm $name]
  set net [$pin getNet]
  if {$buffer eq "" || [$net isDoNotTouch]} {
    return 0
  }
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq $net} {
    return 0
  }
  lassign [place_of $pin] x0 y0
  lassign [place_of $input] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > $::port_reach} {
    return 0
  }
  set old [lindex [pin_margins $name] 0]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  dict set ::touched [[$input getNet] getName] 1
  $input disconnect
  $input connect $net
  dict set ::touched [$net getName] 1
  if {[llength $loads]} {
    set branch [buffer_loads $::branch_buffer_cell $loads [list $x0 $y0] budget_branch]
    if {[$buffer getGroup] ne "NULL"} {
      [$buffer getGroup] addInst $branch
    }
  }
  puts [format "budgets: %s drives port buffer %s %.1f um away, %d other loads behind %s, %+.1f ps" \
    $name [$buffer getName] $distance [llength $loads] $::branch_buffer_cell [expr {[lindex [pin_margins $name] 0] - $old}]]
  return 1
}

# Delay the top's side of a pin short on hold with delay cells at the pin,
# one at a time while the pin keeps its setup aim
set hold_cell HB1xp67_ASAP7_75t_R
proc pad_hold {name setup_aim hold_aim} {
  set pin [$::block findITerm $name]
  set place [place_of $pin]
  for {set count 0} {$count < 3} {incr count} {
    lassign [pin_margins $name] setup hold
    if {$hold >= $hold_aim} {
      return 1
    }
    set old_watch [watched_margins]
    if {[$pin isInputSignal]} {
      set loads [list $pin]
    } else {
      set loads [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set old_setup [worst_through [get_pins $name] max]
    set inst [buffer_loads $::hold_cell $loads $place budget_hold]
    lassign [pin_margins $name] new_setup new_hold
    if {$new_hold <= $hold || $new_setup < $setup_aim || ![watch_holds $old_watch [watched_margins] $name] \
          || ![top_holds $old_setup [worst_through [get_pins $name] max] $::setup_floor]} {
      unbuffer $inst
      return [pad_hold_branch $name $setup_aim $hold_aim]
    }
    puts [format "budgets: %s before %s, hold %+.1f ps, setup %+.1f ps" [$inst getName] $name [expr {$new_hold - $hold}] [expr {$new_setup - $setup}]]
  }
  expr {[lindex [pin_margins $name] 1] >= $hold_aim}
}

# Delay an input pin's earliest path on a branch of its own, nearest the
# pin first, where a delay cell at the pin costs more setup than the pin
# has. On the mended tile's top the earliest grant into u_tile5/va_gnt[0]
# left the allocator 15.2 ps under its budget's hold side, and its latest
# path joins the earliest one only at the last gates (run router_47).
proc pad_hold_branch {name setup_aim hold_aim} {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  set path [worst_path $pin min]
  if {$path eq ""} {
    return 0
  }
  set branches {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_full_name $point_pin] eq $name} {
      break
    }
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "input"} {
      continue
    }
    set branches [linsert $branches 0 [get_full_name $point_pin]]
  }
  foreach branch $branches {
    set load [$::block findITerm $branch]
    if {$load eq "NULL" || [[$load getInst] isDoNotTouch]} {
      continue
    }
    for {set count 0} {$count < 3} {incr count} {
      lassign [pin_margins $name] setup hold
      if {$hold >= $hold_aim} {
        return 1
      }
      set old_watch [watched_margins]
      set old_setup [worst_through [get_pins $name] max]
      set inst [buffer_loads $::hold_cell [list $load] [place_of $load] budget_hold]
      lassign [pin_margins $name] new_setup new_hold
      if {$new_hold <= $hold || $new_setup < $setup_aim || ![watch_holds $old_watch [watched_margins] $name] \
            || ![top_holds $old_setup [worst_through [get_pins $name] max] $::setup_floor]} {
        unbuffer $inst
        break
      }
      puts [format "budgets: %s before %s on the way to %s, hold %+.1f ps, setup %+.1f ps" [$inst getName] $branch $name \
        [expr {$new_hold - $hold}] [expr {$new_setup - $setup}]]
      set load [$::block findITerm $branch]
    }
    if {[lindex [pin_margins $name] 1] >= $hold_aim} {
      return 1
    }
  }
  expr {[lindex [pin_margins $name] 1] >= $hold_aim}
}

# The top's own hold at FF on the tile's views keeps its floor of 8 ps. On
# release 1.6's first top the earliest link inputs read 4.7 ps
# (u_tile4/rx_data[50] from rx_data[562], behind the HB2xp67 that the hold
# ECO put in place of the port buffer) and 103 tile pins under 10 ps, every
# one with at least 115 ps of setup at SS (run router_50). Sign-off reads
# the top's hold at such pins up to 4.7 ps under this session
# (u_tile4/rx_data[50]: 10.0 ps here and 6.6 ps there in run router_51,
# u_tile2/tx_ready: 13 ps or more here and 8.3 ps there in run router_52),
# mostly in the clock arrival of the register that the port delays count
# from, which sign-off read 6 ps later than a session of this kind, so the
# aim stands 5 ps over the floor.
set top_hold_aim 13.0

# Return the tile input pins whose top hold at FF is under the aim, worst
# first, and report the top's own ends under it, which this stage leaves to
# the hold ECO before it
proc top_hold_ends {aim} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max $aim -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[get_property $end is_port] || [get_property [get_property $end instance] ref_name] ne "port_tile"} {
      puts [format "budgets: top end %s at %.1f ps of hold, not a tile pin" $name [get_property $path slack]]
      continue
    }
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}

proc top_hold {name} {
  set path [lindex [find_timing_paths -path_delay min -corner FF -to [get_pins $name]] 0]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

# Keep a change to a pin's top side only where the pin's top hold gains,
# its budget keeps its setup aim, no watched pin falls under its aim and
# the top's setup through the pin keeps its floor
proc top_hold_kept {name hold old_setup old_watch setup_aim what} {
  set new_hold [top_hold $name]
  set new_setup ""
  if {[dict exists $::pins $name]} {
    lassign [pin_margins $name] new_setup
  }
  set top_setup [worst_through [get_pins $name] max]
  set reason ""
  if {$new_hold eq "" || $new_hold <= $hold + 0.5} {
    set reason [format "gains %.1f ps of hold" [expr {$new_hold eq "" ? 0 : $new_hold - $hold}]]
  } elseif {$new_setup ne "" && $new_setup < $setup_aim} {
    set reason [format "leaves its budget %.1f ps of setup" $new_setup]
  } elseif {![watch_holds $old_watch [watched_margins] $name]} {
    set reason "takes a watched pin under its aim"
  } elseif {![top_holds $old_setup $top_setup $::setup_floor]} {
    set reason [format "leaves the top %.1f ps of setup" $top_setup]
  }
  if {$reason ne ""} {
    puts "budgets: $what for the top's hold at $name $reason"
    return 0
  }
  return 1
}

# Delay a pin's top side by one step of its driver along the delay cells
# that give the most delay at FF for their delay at SS, one step a round,
# so that each step is judged again once routed. By the kit's Liberty at
# light load (rise, ps at FF and SS) HB2xp67 in LVT gives 17.0 and 30.9,
# HB3xp67 in LVT 23.4 and 42.3 and HB4xp67 in LVT 30.6 and 54.8, where the
# RVT cells give 20.2 and 40.5 (HB2xp67), 27.9 and 56.1 (HB3xp67) and 36.4
# and 73.1 (HB4xp67). The step from the hold ECO's HB2xp67 in RVT to
# HB3xp67 in LVT thus adds 3.2 ps at FF for 1.8 ps at SS, where HB3xp67 in
# RVT adds 7.7 ps for 15.6 ps: in run router_52, with the link inputs let
# down to their budget's guard, it took ten rx_data bits under that guard
# by up to 2.6 ps in the budget check. A
# driver of another kind steps from LVT to RVT: the repair buffer on
# u_tile0/tx_ready, which also feeds the configuration decoder, left that
# pin 7.8 ps in run router_51.
set longer_cells {
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_L   HB2xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_R   HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set top_hold_pins {}
proc pad_top_hold {name} {
  set port [get_property [get_pins $name] name]
  set setup_aim [input_setup_margin $port]
  set hold [top_hold $name]
  if {$hold eq "" || $hold >= $::top_hold_aim} {
    return 1
  }
  set pin [$::block findITerm $name]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [$driver getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set master [[$driver getMaster] getName]
  if {[dict exists $::longer_cells $master]} {
    set longer [dict get $::longer_cells $master]
  } elseif {[regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour] && [allowed ${base}_ASAP7_75t_R]} {
    set longer ${base}_ASAP7_75t_R
  } else {
    puts "budgets: no longer cell for $master on $name"
    return 0
  }
  set old_watch [watched_margins]
  set old_setup [worst_through [get_pins $name] max]
  replace_cell [get_cells [$driver getName]] $longer
  touch_cell $driver
  if {![top_hold_kept $name $hold $old_setup $old_watch $setup_aim "$master to $longer"]} {
    replace_cell [get_cells [$driver getName]] $master
    return 0
  }
  dict set ::changed [$driver getName] 1
  if {![dict exists $::originals [$driver getName]]} {
    dict set ::originals [$driver getName] $master
  }
  lappend ::top_hold_pins $name
  puts [format "budgets: %s %s to %s for the top's hold at %s, %+.1f ps" [$driver getName] $master $longer $name [expr {[top_hold $name] - $hold}]]
  expr {[top_hold $name] >= $::top_hold_aim}
}

# Repair in rounds: each round repairs the pins under their aims, worst
# first, legalises and routes its changes and measures again, since the
# routed wires move the windows by a few ps. Setup is repaired by the port
# buffer's bypass where it applies and then by faster cells, hold by delay
# cells.
set originals {}
set inserted {}
set measured $before
set rounds 3
for {set round 1} {$round <= $rounds && ([llength [under_aims $measured]] || [llength [top_hold_ends $top_hold_aim]])} {incr round} {
  watch_pins $measured
  global_route -start_incremental
  set touched {}
  set changed {}
  set added {}
  foreach entry [under_aims $measured] {
    lassign $entry gap name side
    lassign [dict get $measured $name] setup_aim hold_aim
    if {$side eq "setup"} {
      if {[lindex [pin_margins $name] 0] >= $setup_aim} {
        continue
      }
      if {[get_property [get_pins $name] direction] eq "output"} {
        bypass_to_port $name
      }
      set met [speed_up $name $setup_aim]
    } else {
      set met [pad_hold $name $setup_aim $hold_aim]
    }
    lassign [pin_margins $name] setup hold
    puts [format "budgets: round %d, %-24s %-5s at %6.1f ps, aim %4.1f ps%s" $round $name $side \
      [expr {$side eq "setup" ? $setup : $hold}] [expr {$side eq "setup" ? $setup_aim : $hold_aim}] [expr {$met ? "" : ", not reached"}]]
  }
  foreach name [top_hold_ends $top_hold_aim] {
    set met [pad_top_hold $name]
    puts [format "budgets: round %d, %-24s top hold at %6.1f ps, aim %4.1f ps%s" $round $name \
      [top_hold $name] $top_hold_aim [expr {$met ? "" : ", not reached"}]]
  }
  puts "budgets: round $round, [dict size $changed] cells changed, [dict size $added] inserted"

  # Legalise the new and grown cells, letting their neighbours give way a
  # few sites in their rows. The clock tree, the cells under dont_touch and
  # the spares stay where they are, and every cell that moves has its nets
  # routed again.
  set placed {}
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $added $name] || [dict exists $changed $name]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [$inst isDoNotTouch] || [string match spare_g* $name]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      dict set placed $name [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {10 1}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name place} $placed {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
      incr moved
      touch_cell $inst
    }
  }
  puts "budgets: round $round, $moved cells gave way"

  # Take back an inserted buffer that stands more than 5 um from its place,
  # where it no longer does its work
  set most_gap [expr {5.0 * $microns}]
  foreach name [dict keys $added] {
    set inst [$block findInst $name]
    lassign [dict get $added $name] x0 y0
    lassign [[$inst findITerm Y] getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $most_gap} {
      puts [format "budgets: %s taken back, %.1f um from its place" $name [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $microns}]]
      unbuffer $inst
    }
  }
  foreach name [dict keys $added] {
    touch_cell [$block findInst $name]
    lappend inserted $name
  }
  check_placement -verbose

  # Route the touched nets again
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "budgets: round $round, [dict size $touched] nets to route again"
  source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
  keep_spine_low
  global_route -end_incremental
  set drc_report $::env(STAGE_OUTPUT).drc.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

  # Time and measure the routed result
  extract_for_timing $rules
  set measured [measure "round $round"]
}
set after $measured
report_under after $after
set top_after [report_corners after]

# Report each pin that was under an aim, and every change
foreach entry [under_aims $before] {
  lassign $entry gap name side
  set index [expr {$side eq "setup" ? 2 : 3}]
  puts [format "budgets: %-24s %-5s %6.1f ps before, %6.1f ps after" $name $side \
    [lindex [dict get $before $name] $index] [lindex [dict get $after $name] $index]]
}
set kinds {}
dict for {name master} $originals {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts "budgets: changed $name $master to $now"
    dict incr kinds "[string map {_ASAP7_75t {}} $master] to [string map {_ASAP7_75t {}} $now]"
  }
}
foreach name $inserted {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    puts "budgets: added $name [[$inst getMaster] getName]"
  }
}
dict for {kind count} $kinds {
  puts "budgets: $count cells $kind"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

# List the pins that this session still reads short of a guard. The
# budget check judges them on sign-off's parasitics, which read the spine's
# longest paths up to 24 ps better than this session does.
foreach entry [under_aims $after] {
  lassign $entry gap name side
  lassign [dict get $after $name] setup_aim hold_aim setup hold
  set margin [expr {$side eq "setup" ? $setup : $hold}]
  if {$margin < 0} {
    puts [format "budgets: %s still short of its %s guard by %.1f ps in this session" $name $side [expr {-$margin}]]
  }
}

# Report each pin that the top's hold repair changed, with its budget's
# setup margin in this session
foreach name [lsort -unique $top_hold_pins] {
  lassign [pin_margins $name] setup
  puts [format "budgets: top hold at %-22s %6.1f ps, budget setup margin %6.1f ps" $name [top_hold $name] $setup]
}

# List the tile pins that this session still reads under the top's hold
# floor. Sign-off's reading of the top on the tile's views judges them.
foreach name [top_hold_ends 8.0] {
  puts [format "budgets: %s still under the top's hold floor at %.1f ps in this session" $name [top_hold $name]]
}

# Fail on a miss, a top that lost timing under its floors or a routing
# violation
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set misses {}
foreach {corner side floor} [list SS max $setup_floor FF min $hold_floor] {
  set old [dict get $top_before $corner $side]
  set new [dict get $top_after $corner $side]
  if {$new < 0 || ($new < $floor && $new < $old - 0.5)} {
    lappend misses [format "%s at %s %.1f ps, %.1f ps before" $side $corner $new $old]
  }
}
if {$violations > 0} {
  lappend misses "$violations routing violations"
}
puts "budgets: stage took [expr {[clock seconds] - $started}] s"
if {[llength $misses]} {
  error "budgets: [join $misses {, }]"
}

# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
