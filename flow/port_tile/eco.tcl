# Level dip ECO on the routed tile

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set rules $platform_dir/rcx_patterns.rules

# Record the start: each cell's master and place, each net's wire
proc wire_mark {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_mark $net]
  }
}
puts "eco: start has [dict size $start_cells] cells and [dict size $start_wires] nets"

# Time the routed start
extract_for_timing $rules
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the fill out, so that new cells find free sites
remove_fillers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Return the one instance whose name matches a pattern
proc named_cell {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

# Return the net on a pin of an instance
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$term getNet]
}

# Connect a pin to a net, noting both nets as touched
set touched {}
proc join_pin {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

# Make a cell of the ECO, placed where it is first given a place
set added {}
proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name"
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot make net $name"
  }
  dict set ::touched $name 1
  return $net
}

# Data pins of the registers and clock gates. Scan, enable and clock pins
# are no part of the function that the change cuts.
proc data_pin {term} {
  set inst [$term getInst]
  if {![[$inst getMaster] isSequential]} {
    return 1
  }
  expr {[[$term getMTerm] getName] in {D ENA}}
}

# Tell which side a gate feeds: the output unit's registers, the rest
# (registers elsewhere and ports), or both
set sides {}
proc cone_side {inst} {
  if {[dict exists $::sides [$inst getName]]} {
    return [dict get $::sides [$inst getName]]
  }
  set output 0
  set other 0
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      set other 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![data_pin $term]} {
        continue
      }
      set load [$term getInst]
      if {[[$load getMaster] isSequential]} {
        if {[string match u_output.* [$load getName]]} {
          set output 1
        } else {
          set other 1
        }
        continue
      }
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  set side [expr {$output && $other ? "both" : ($output ? "output" : "other")}]
  dict set ::sides [$inst getName] $side
  return $side
}

# Move the output unit's loads of a net to a new net. A gate that feeds
# both units is copied: the copy reads the new net and takes over the
# output unit's loads behind the gate, and the input unit keeps the original.
set copies {}
set moved_pins 0
proc move_output_loads {old new} {
  set loads {}
  foreach term [$old getITerms] {
    if {[$term isInputSignal] && [data_pin $term]} {
      lappend loads $term
    }
  }
  foreach term $loads {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      set side [expr {[string match u_output.* [$inst getName]] ? "output" : "other"}]
    } else {
      set side [cone_side $inst]
    }
    if {$side eq "output"} {
      join_pin $inst $pin $new
      incr ::moved_pins
    } elseif {$side eq "both"} {
      if {[dict exists $::copies [$inst getName]]} {
        join_pin [dict get $::copies [$inst getName]] $pin $new
        continue
      }
      set copy [new_cell [[$inst getMaster] getName] "eco_copy_[dict size $::copies]"]
      dict set ::copies [$inst getName] $copy
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set outputs {}
      foreach source [$inst getITerms] {
        set net [$source getNet]
        if {$net eq "NULL" || [$source getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set name [[$source getMTerm] getName]
        if {[$source isOutputSignal]} {
          set out [new_net "[$copy getName]_$name"]
          join_pin $copy $name $out
          lappend outputs $net $out
        } else {
          join_pin $copy $name [expr {$name eq $pin ? $new : $net}]
        }
      }
      foreach {from to} $outputs {
        move_output_loads $from $to
      }
    }
  }
}

# Find the link level: tx_ready behind its port buffer, and its register
set ready_port [$block findBTerm tx_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
  error "eco: no tx_ready port or net"
}
set ready [$ready_port getNet]
set port_loads [lmap term [$ready getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
  set ready [pin_net [lindex $port_loads 0] Y]
}
set link_up [named_cell {link_up_q$*}]
set link_down [pin_net $link_up QN]
puts "eco: tx_ready on [$ready getName] with [llength [$ready getITerms]] pins, link_up_q on [$link_down getName]"

# Add the output side's level: two fall registers, the gate out_ready and
# the register out_up_q. The flops have QN alone, so QN of fall_one_q and
# fall_two_q reads ~fall_one_q and ~fall_two_q.
set out_ready [new_net eco_out_ready]
set out_down [new_net eco_out_up_n]
set fall_one_n [new_net eco_fall_one_n]
set fall_two_n [new_net eco_fall_two_n]

# Move the output unit's loads first, onto the nets that the new cells drive
move_output_loads $ready $out_ready
move_output_loads $link_down $out_down
puts "eco: $moved_pins pins moved to the output side's level, [dict size $copies] shared gates copied"

set scan_master [dict get $scan_twins DFFHQNx1]_ASAP7_75t_R
set fall_one [new_cell $scan_master {fall_one_q$_DFF_P_}]
set fall_two [new_cell $scan_master {fall_two_q$_DFF_P_}]
set out_up [new_cell $scan_master {out_up_q$_SDFF_PP0_}]

# fall_one_q <= link_up_q & ~tx_ready
set fall_one_gate [new_cell NOR2xp33_ASAP7_75t_R eco_fall_one_gate]
set fall_one_d [new_net eco_fall_one_d]
join_pin $fall_one_gate A $link_down
join_pin $fall_one_gate B $ready
join_pin $fall_one_gate Y $fall_one_d
join_pin $fall_one D $fall_one_d
join_pin $fall_one QN $fall_one_n

# fall_two_q <= fall_one_q
set fall_two_gate [new_cell INVxp33_ASAP7_75t_R eco_fall_two_gate]
set fall_two_d [new_net eco_fall_two_d]
join_pin $fall_two_gate A $fall_one_n
join_pin $fall_two_gate Y $fall_two_d
join_pin $fall_two D $fall_two_d
join_pin $fall_two QN $fall_two_n

# out_ready = tx_ready & ~fall_one_q & ~fall_two_q, and out_up_q <= out_ready
set ready_gate [new_cell AND3x1_ASAP7_75t_R eco_out_ready_gate]
join_pin $ready_gate A $ready
join_pin $ready_gate B $fall_one_n
join_pin $ready_gate C $fall_two_n
join_pin $ready_gate Y $out_ready
join_pin $out_up D $out_ready
join_pin $out_up QN $out_down

# Hold the input unit's level low for 3 cycles: ready_low_one_q <= ~rx_ready_q,
# ready_low_two_q <= ready_low_one_q, and rx_ready_q's next value ANDed with
# rx_ready_q | (ready_low_one_q & ready_low_two_q). The old next value
# carries the synchronous reset, which the AND keeps.
set rx_ready [named_cell {u_input.rx_ready_q$*}]
set rx_ready_n [pin_net $rx_ready QN]
set rx_ready_d [pin_net $rx_ready D]
set low_one [new_cell $scan_master {u_input.ready_low_one_q$_DFF_P_}]
set low_two [new_cell $scan_master {u_input.ready_low_two_q$_DFF_P_}]
set low_one_n [new_net eco_ready_low_one_n]
set low_two_n [new_net eco_ready_low_two_n]
join_pin $low_one D $rx_ready_n
join_pin $low_one QN $low_one_n

set low_two_gate [new_cell INVxp33_ASAP7_75t_R eco_ready_low_two_gate]
set low_two_d [new_net eco_ready_low_two_d]
join_pin $low_two_gate A $low_one_n
join_pin $low_two_gate Y $low_two_d
join_pin $low_two D $low_two_d
join_pin $low_two QN $low_two_n

set rise_gate [new_cell OAI21xp33_ASAP7_75t_R eco_ready_may_rise_gate]
set may_rise [new_net eco_ready_may_rise]
join_pin $rise_gate A1 $low_one_n
join_pin $rise_gate A2 $low_two_n
join_pin $rise_gate B $rx_ready_n
join_pin $rise_gate Y $may_rise

set next_gate [new_cell AND2x2_ASAP7_75t_R eco_rx_ready_gate]
set next_d [new_net eco_rx_ready_d]
join_pin $next_gate A $rx_ready_d
join_pin $next_gate B $may_rise
join_pin $next_gate Y $next_d
join_pin $rx_ready D $next_d

# Drop a flit taken as the level falls: in_valid_q's next value ANDed with
# rx_ready_q's new next value, which holds 0 in reset as in_valid_q does
set in_valid [named_cell {u_input.in_valid_q$*}]
set in_valid_d [pin_net $in_valid D]
set valid_gate [new_cell AND2x2_ASAP7_75t_R eco_in_valid_gate]
set valid_next [new_net eco_in_valid_d]
join_pin $valid_gate A $in_valid_d
join_pin $valid_gate B $next_d
join_pin $valid_gate Y $valid_next
join_pin $in_valid D $valid_next

# Place each new cell at the middle of the placed cells that it joins,
# copies beside their originals
proc neighbour_middle {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set place [neighbour_middle $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: no place for [$inst getName]"
  }
}

# Legalise the new cells into free sites, every start cell locked
proc legalise_new {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
legalise_new $added

# Tell whether a clock net comes from the clock port through buffers alone,
# with no clock gate on the way
set free_clocks {}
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

set microns [$block getDbUnitsPerMicron]
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Return the scan flop or port ahead of a scan flop, through buffers and inverters
proc chain_source {inst} {
  set net [pin_net $inst SI]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "eco: [$inst getName] has an undriven scan input"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    set net [pin_net $driver A]
  }
}

set new_flops [lmap inst $added {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend old_flops $inst
  }
}

# Clock each new flop from the leaf of its nearest register on the ungated clock
foreach flop $new_flops {
  set best {}
  foreach inst $old_flops {
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || ![ungated $clock]} {
      continue
    }
    set gap [distance $flop $inst]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst $clock]
    }
  }
  lassign $best gap near clock
  join_pin $flop CLK $clock
  puts [format "eco: %s clocked from %s, the leaf of %s %.1f um away" [$flop getName] [$clock getName] \
    [$near getName] [expr {double($gap) / $microns}]]
}

# Stitch each new flop into the link of the chains that it lengthens least,
# with the scan enable of the flop after it
foreach flop $new_flops {
  set best {}
  foreach inst [concat $old_flops [lrange $new_flops 0 [expr {[lsearch $new_flops $flop] - 1}]]] {
    lassign [chain_source $inst] kind source
    if {$kind ne "flop"} {
      continue
    }
    set detour [expr {[distance $source $flop] + [distance $flop $inst] - [distance $source $inst]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $source $inst]
    }
  }
  lassign $best detour source next
  set link [pin_net $next SI]
  set out [pin_net $flop QN]
  join_pin $flop SI $link
  join_pin $next SI $out
  join_pin $flop SE [pin_net $next SE]
  puts [format "eco: %s stitched between %s and %s, %.1f um longer" [$flop getName] [$source getName] \
    [$next getName] [expr {double($detour) / $microns}]]
}

# Route the touched nets again
proc reroute {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Route again the nets of any violation that is left, wires and all, since
  # the router can leave faults on nets that the change did not touch
  set report $::env(STAGE_OUTPUT).drc.rpt
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type} $text]
    if {$violations == 0} {
      return
    }
    set faulty [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
    puts "eco: $violations routing violations on [llength $faulty] nets, routed again"
    foreach name $faulty {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: $violations routing violations"
}
puts "eco: [dict size $touched] nets touched by the change"
reroute [dict keys $touched]

# Time the extracted result
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Aim the loop inputs at setup and hold margins of their own. Sign-off read
# their setup up to 1.4 ps worse than this session's extraction, and their
# hold at TT and FF within 0.3 ps of it (run port_tile_13), so setup aims at
# 1.5 ps over 5 ps and hold at 1 ps.
set setup_aim 6.5
set hold_aim 1.0

# Return the lesser margin over the aims of the paths through a pin, and of the design
proc pin_margin {pin} {
  set pin [get_pins $pin]
  expr {min([get_property $pin slack_max] - $::setup_aim, [get_property $pin slack_min] - $::hold_aim)}
}

proc design_margin {} {
  expr {min([sta::worst_slack_cmd max] * 1e12 - $::setup_aim, [sta::worst_slack_cmd min] * 1e12 - $::hold_aim)}
}

# Keep every start cell in its place: a cell takes another drive of its
# kind only where that fits in the free sites to its right
set core_right [[$block getCoreArea] xMax]
set row_cells {}
foreach inst [$block getInsts] {
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}

proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set low [$box xMin]
  set high [expr {$low + [$master getWidth]}]
  if {[$master getWidth] <= [$box getDX]} {
    return 1
  }
  if {$high > $::core_right} {
    return 0
  }
  foreach other [dict get $::row_cells [$box yMin]] {
    if {$other ne $inst && [[$other getBBox] xMin] < $high && [[$other getBBox] xMax] > $low} {
      return 0
    }
  }
  return 1
}

# Return the other drives and threshold voltages of a cell's kind that fit
# in its place. Delay cells stay out, as in repair.
set cell_kinds {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind]} {
      dict lappend cell_kinds $kind $master
    }
  }
}

# Give a cell another master with its lower left corner kept, which a
# flipped cell would otherwise move by the change of width
proc resize {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

proc other_masters {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind] || [string match HB* $kind]} {
    return {}
  }
  set found {}
  foreach other [dict get $::cell_kinds $kind] {
    if {$other ne $master && [fits_in_place $inst $other]} {
      lappend found $other
    }
  }
  return $found
}

# Give the gates and buffers of the loop input paths that miss an aim
# another drive or threshold voltage. Each path takes the master that raises
# the lesser margin through the cell's output the most, where no other path
# of the design falls below that. Return the number of changes.
proc tune_loop_paths {} {
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set ends [find_timing_paths -from $ports -path_delay max -corner SS -slack_max $::setup_aim \
              -group_path_count 1000 -endpoint_path_count 1]
  foreach corner {SS TT FF} {
    lappend ends {*}[find_timing_paths -from $ports -path_delay min -corner $corner -slack_max $::hold_aim \
                       -group_path_count 1000 -endpoint_path_count 1]
  }
  set changes 0
  foreach path_end $ends {
    set best {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        continue
      }
      set before [pin_margin $name]
      set design [design_margin]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach other [other_masters $inst] {
        resize $inst $other
        set after [pin_margin $name]
        if {$after > $before + 0.05 && [design_margin] >= min($design, $after) - 0.01
            && ($best eq "" || $after - $before > [lindex $best 0])} {
          set best [list [expr {$after - $before}] $inst $other]
        }
        resize $inst $master
      }
      $inst setDoNotTouch $kept
    }
    if {$best ne ""} {
      lassign $best gain inst other
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      resize $inst $other
      $inst setDoNotTouch $kept
      incr changes
    }
  }
  puts "eco: $changes loop cells resized"
  return $changes
}

# Report the worst setup and hold of the loop inputs
proc report_loop {label} {
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  foreach side {max min} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    set slack [get_property [lindex $ends 0] slack]
    puts [format "eco: %s loop inputs %s %.1f ps to %s" $label [dict get {max setup min hold} $side] $slack \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
}

set sized_from {}
foreach inst [$block getInsts] {
  dict set sized_from [$inst getName] [[$inst getMaster] getName]
}
report_loop before
global_route -start_incremental
for {set round 0} {$round < 8 && [tune_loop_paths]} {incr round} {
}
report_loop sized

# Route the nets of every cell that took another drive. A cell that took
# another threshold voltage alone keeps its pins and wires.
set touched {}
foreach inst [$block getInsts] {
  set before [regsub {_ASAP7_75t_\w+$} [dict get $sized_from [$inst getName]] {}]
  if {$before eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      dict set touched [[$term getNet] getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets of resized cells to route again"
if {[dict size $touched]} {
  reroute [dict keys $touched]
} else {
  global_route -end_incremental
}
extract_for_timing $rules
report_loop routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Count the change against the start, and list it beside the checkpoint
file mkdir [file dirname $::env(STAGE_OUTPUT)]
set listing [open $::env(STAGE_OUTPUT).changes w]
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    puts $listing "added $name $master"
    continue
  }
  lassign [dict get $start_cells $name] old x y orient
  if {$master ne $old} {
    dict incr counts resized
    puts $listing "resized $name $old $master"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict incr counts moved
    puts $listing "moved $name"
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    puts $listing "removed $name"
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_mark $net])} {
    incr rerouted
    puts $listing "rerouted $name"
  }
}
close $listing
dict for {kind count} $counts {
  puts "eco: cells $kind $count"
}
puts "eco: nets rerouted $rerouted"

# Count the chains from their scan inputs
set next {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [chain_source $inst] kind source
    dict set next [expr {$kind eq "flop" ? [$source getName] : $source}] $inst
  }
}
for {set chain 0} {$chain < 4} {incr chain} {
  set length 0
  set key "scan_in\[$chain\]"
  while {[dict exists $next $key]} {
    incr length
    set key [[dict get $next $key] getName]
  }
  puts "eco: chain $chain has $length flops"
}

save_stage
