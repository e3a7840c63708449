# Spare cells on the routed tile, release 1.5

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl

# Take the LVT XOR, since the fast corner's RVT library has no arc that the
# slow corner's XOR2xp5 matches, so the fast corner does not time it
lset spare_positions 8 XOR2xp5_ASAP7_75t_L
set rules $platform_dir/rcx_patterns.rules

# Groups by the control logic, each at the middle of the cells it names:
# the output unit's level logic and the input unit's flush logic first,
# where release 1.1's change would be made again from spares. Brackets are
# escaped twice, since each list is parsed once more as a list of patterns.
set tile_groups {
  {fall_one_q*}
  {fall_two_q*}
  {out_up_q*}
  {u_input.ready_low_one_q*}
  {u_input.ready_low_two_q*}
  {u_output.credits_q\\[0\\]* u_output.credits_q\\[1\\]*}
  {u_output.credits_q\\[2\\]* u_output.credits_q\\[3\\]*}
  {u_output.queue_count_q* u_output.queue_read_q* u_output.queue_write_q* u_output.send_q*}
  {u_input.owns_* u_input.draining_* u_input.head_sent_q*}
  {u_input.va_request_q* u_input.requested_q* u_input.credit_pending_q* u_input.sa_granted_q*}
  {u_input.write_pointer_q* u_input.read_base_q* u_input.occupancy_base_q*}
  {u_route.port_q* u_route.ovc_q* u_route.valid_q* u_route.weight_q*}
}
set utilisation_limit 53.0

record_start
extract_for_timing $rules
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stop before any change if the spares would take the tile over its limit
set before [core_utilisation]
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * double([$core dy]) / $microns / $microns}]
set spare_um2 [expr {[llength $tile_groups] * [masters_area $spare_positions]}]
set predicted [expr {$before + 100.0 * $spare_um2 / $core_um2}]
puts [format "spares: %d groups of %.4f um2, %.2f um2 in all; utilisation %.3f%% now, %.3f%% with them" \
  [llength $tile_groups] [masters_area $spare_positions] $spare_um2 $before $predicted]
if {$predicted > $utilisation_limit} {
  error [format "spares: the tile would reach %.3f%%, over %.1f%%" $predicted $utilisation_limit]
}

# Place the groups into free sites, every start cell locked
remove_fill
global_route -start_incremental
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set groups {}
set spares {}
set group 0
foreach patterns $tile_groups {
  set anchors [matching_cells $patterns]
  if {[llength $anchors] == 0} {
    error "spares: nothing matches $patterns"
  }
  set place [middle_of $anchors]
  puts [format "spares: group %02d by %d cells of %s" $group [llength $anchors] $patterns]
  set cells [make_group $group $spare_positions $place]
  dict set groups $group $cells
  lappend spares {*}$cells
  incr group
}
legalise_spares $spares
report_groups $groups

# Tie the inputs and clock the registers
dict for {group cells} $groups {
  connect_group $group $cells $registers
}
set after [core_utilisation]
puts [format "spares: utilisation %.3f%% with the spares" $after]
if {$after > $utilisation_limit} {
  error [format "spares: utilisation %.3f%% is over %.1f%%" $after $utilisation_limit]
}

# Route the tie nets and the clock leaves that took a spare
puts "spares: [dict size $touched] nets to route"
reroute [dict keys $touched] M2 M6
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Share the tile's setup and hold margins out on the paths under either
# aim: their cells take other drives in their own place. Setup below its
# aim weighs ten times as much as hold, so that no path gives up setup
# under the aim for hold. Sign-off read the loop inputs' setup up to 0.6 ps
# worse than the flow's extraction and hold within 0.3 ps of it (release
# 1.2's first spare layout), so the aims leave a picosecond over the floor
# of 5 ps of setup and half a picosecond over the floor of 2.8 ps of hold.
set setup_aim 6.0
set hold_aim 3.3
proc margin {setup hold} {
  expr {min(10.0 * ($setup - $::setup_aim), $hold - $::hold_aim)}
}

proc pin_margin {pin} {
  set pin [get_pins $pin]
  margin [get_property $pin slack_max] [get_property $pin slack_min]
}

proc design_margin {} {
  margin [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# A cell takes another drive only where that fits in the free sites to its right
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

set cell_kinds {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind]} {
      dict lappend cell_kinds $kind $master
    }
  }
}

# Keep a resized cell's lower left corner, which a flipped cell would
# otherwise move by the change of width
proc resize {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

# Tell whether a cell drives a clock net. The clock tree is kept as built.
proc clock_cell {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  string match clkbuf* [$inst getName]
}

# Offer other drives in the cell's own threshold voltage only. A swap to a
# slower flavour would undo the loop cells' SLVT for a leakage of 0.4%.
proc other_masters {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind flavour] || [string match HB* $kind]} {
    return {}
  }
  set found {}
  foreach other [dict get $::cell_kinds $kind] {
    if {$other ne $master && [string match *_$flavour [$other getName]] && [fits_in_place $inst $other]} {
      lappend found $other
    }
  }
  return $found
}

# Resize the cells of paths under either aim, each to the master that
# raises the lesser margin through its output most, where no other path of
# the design falls below that, and return the number of changes
proc tune_paths {} {
  set ends [find_timing_paths -path_delay max -corner SS -slack_max $::setup_aim \
              -group_path_count 1000 -endpoint_path_count 1]
  foreach corner {SS TT FF} {
    lappend ends {*}[find_timing_paths -path_delay min -corner $corner -slack_max $::hold_aim \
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
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]
          || [clock_cell $inst] || [dict exists $::loop_cone [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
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
      puts [format "spares: %s from %s to %s, %.1f ps" [$inst getName] [[$inst getMaster] getName] [$other getName] $gain]
      resize $inst $other
      $inst setDoNotTouch $kept
      incr changes
    }
  }
  puts "spares: $changes cells resized"
  return $changes
}

proc report_margins {label} {
  foreach corner {SS TT FF} {
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    puts [format "spares: %s %s setup %.1f ps at %s, hold %.1f ps at %s" $label $corner \
      [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  }
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set setup [lindex [find_timing_paths -from $ports -path_delay max -corner SS -group_path_count 1] 0]
  puts [format "spares: %s loop inputs setup %.1f ps at %s" $label [get_property $setup slack] \
    [get_full_name [get_property $setup endpoint]]]
}

set masters [cell_masters]
report_margins spared
global_route -start_incremental

# Balance the loop inputs again behind the spare registers' load on the
# clock leaves, each cell sized in its own place, then share the other
# paths' margins out with the loop cone left as the balance made it
set balance_in_place 1
set balance_pads 0
if {[llength [loop_ends 4.0]]} {
  balance_loop_paths 3 margin
} else {
  puts "spares: no loop end within 4 ps of the aims, nothing to balance"
}
set loop_cone {}
foreach inst [loop_cells] {
  dict set loop_cone [$inst getName] 1
}
for {set round 0} {$round < 8 && [tune_paths]} {incr round} {
}
report_margins sized

# Route the nets of every cell that took another drive, each legalised in
# its row. A cell that took another threshold voltage alone keeps its pins
# and wires.
set changed [changed_cells $masters]
legalise_only $changed
set touched {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $masters $name]
      && [regsub {_ASAP7_75t_\w+$} [[dict get $masters $name] getName] {}] eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]} {
    continue
  }
  foreach net [cell_nets [list $inst]] {
    dict set touched $net 1
  }
}
foreach net [unrouted_nets] {
  dict set touched $net 1
}
puts "spares: [dict size $touched] nets of resized cells to route again"
if {[dict size $touched]} {
  reroute [dict keys $touched] M2 M6
} else {
  global_route -end_incremental
}
extract_for_timing $rules
report_margins routed
report_tns -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

count_changes
save_stage
