# Router hold ECO on the routed database, release 1.6

source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl

# Read both corners, each with the tile's view of that corner, since hold
# binds at FF and setup at SS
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
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no $side path at $corner"
  }
  get_property [lindex $ends 0] slack
}

proc report_corners {label} {
  foreach corner {SS FF} {
    foreach side {max min} {
      puts [format "eco: %s %s %s %.1f ps" $label $corner [dict get {max setup min hold} $side] [corner_slack $corner $side]]
    }
  }
}

# Return the hold ends at FF below the margin, worst first
proc hold_ends {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -corner FF -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_full_name $pin] ni $pins} {
      lappend pins [get_full_name $pin]
      puts [format "eco: hold %-26s %5.1f ps from %s" [get_full_name $pin] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]]]
    }
  }
  return $pins
}

proc driver_of {pin} {
  foreach iterm [[sta::sta_to_db_net [[get_pins $pin] net]] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Time the extracted layout as routed
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_corners before

# Find the hold ends at FF. Sign-off read these ends up to 5.3 ps worse than
# this session, which picks its reference register over both corners and
# sign-off at FF alone, hence the margin.
set hold_margin 12.0
set pins [hold_ends $hold_margin]
puts "eco: [llength $pins] hold ends at FF below $hold_margin ps"

# Add every link input of the tiles. Flat timing of both levels counts the
# port budgets from the mean clock arrival over the tiles' registers too,
# and the tiles' input registers sit behind a clock gate about 40 ps after
# that mean, so flat hold at FF missed by 5.8 ps on ends that this session
# reads with more than 12 ps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "port_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(rx_(valid|head|tail|vc|data)|tx_(ready|credit))} [[$iterm getMTerm] getName]]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {$pin ni $pins} { lappend pins $pin }
  }
}
puts "eco: [llength $pins] ends with the tiles' link inputs"

# Stop short of an edit that is no longer small
set most 1300
if {[llength $pins] > $most} {
  error "eco: [llength $pins] hold ends, more than $most for an ECO"
}

global_route -start_incremental

# Swap the port buffer of each end for the hold buffer of the same width.
# Every row near the tiles' link pins is full, and hold buffers added there
# were legalised up to 89 um away. HB2xp67 is barred from repair, which used
# it as a plain buffer on port paths. It costs about 31 ps of setup at SS,
# so an end with less than the guard keeps its buffer.
set port_buffer BUFx2_ASAP7_75t_R
set delay_buffer HB2xp67_ASAP7_75t_R
set setup_guard 45.0

# An end with less setup than that gets the smallest hold buffer, which
# costs about half as much. With the closed tile's views a few link inputs
# had under 30 ps of setup and under 4 ps of hold, and a buffer inserted on
# them took 40 ps and missed setup (run router_17).
set small_delay_buffer HB1xp67_ASAP7_75t_R
set small_setup_guard 20.0

# Repair gave some ports an LVT buffer of the same footprint. Those ends were
# skipped, then got a buffer inserted that the legaliser moved far from its
# pin, and three link inputs missed setup by 27.8 ps (run router_17).
set port_buffers [list $port_buffer BUFx2_ASAP7_75t_L]

# Release 1.4's repair leaves some link ports on a BUFx3, among them every
# tx_ready, which then got an inserted buffer that the legaliser moved far
# off and missed setup by up to 69 ps. A BUFx3 takes the hold buffer in its
# own place too, since HB2xp67 is narrower.
lappend port_buffers BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L
set touched {}
set swapped {}
set swapped_from {}
foreach pin $pins {
  set driver [driver_of $pin]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $port_buffers} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  if {$setup < $small_setup_guard} {
    puts [format "eco: kept %s, setup %.1f ps at SS" $pin $setup]
    continue
  }
  set inst [$driver getInst]
  dict set swapped_from [$inst getName] [list [[$inst getMaster] getName] $pin]
  if {$setup < $setup_guard} {
    replace_cell [get_cells [$inst getName]] $small_delay_buffer
  } else {
    replace_cell [get_cells [$inst getName]] $delay_buffer
  }
  lappend swapped [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
puts "eco: [llength $swapped] $port_buffer swapped for $delay_buffer"

# Swap back a hold buffer whose end fell under 40 ps of setup. On release
# 1.4's top some link inputs lost up to 120 ps to it, not the 31 ps of
# release 1.3, and the flat check, which asks 40 ps, read tx_ready into
# tile 0 with its hold buffer at 37.3 ps, only 3.6 ps better than this
# session. Sign-off then read every tx_ready at 18 ps or more of hold at FF.
set port_setup_guard 40.0
set restored 0
dict for {name entry} $swapped_from {
  lassign $entry master pin
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  if {$setup < $port_setup_guard} {
    replace_cell [get_cells $name] $master
    incr restored
    puts [format "eco: %s back to %s, setup %.1f ps at SS" $name $master $setup]
  }
}
puts "eco: $restored hold buffers swapped back"

# Split the spine's nets whose far load reads a slew over the limit. A
# column's repeater that the legaliser moved 20 um off its column and a home
# repeater that also drives the tile across the spine drove up to 200 um of
# M4 and M5, and sign-off read 375 ps at the far repeater against 320 ps.
# This session reads those slews about 10% higher than sign-off. The new
# repeater stands halfway, like the others on M2 to M5 and kept as built.
set slew_limit 320.0
set split_slew 290.0
set splits {}
foreach pin [get_pins -quiet spine_repeater*/A] {
  set slew [get_property $pin slew_max]
  if {$slew < $split_slew} {
    continue
  }
  set load [$block findITerm [get_full_name $pin]]
  set net [$load getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set kept [list $net [$driver getInst] [$load getInst]]
  foreach object $kept {
    $object setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {($x0 + $x1) / 2.0 / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}]] \
    -buffer_name spine_repeater -net_name spine_net]
  set output [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  foreach object [concat $kept [list [$block findInst [get_full_name $buffer]] [$block findNet [get_full_name $output]]]] {
    $object setDoNotTouch 1
  }
  lappend splits [get_full_name $buffer]
  lappend touched [$net getName] [get_full_name $output]
  puts [format "eco: split %s at %.0f ps of slew" [$net getName] $slew]
}
puts "eco: [llength $splits] spine nets split"

# Find the free sites beside each cell, row by row
proc row_cells {} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}
proc free_span {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach span [dict get $rows $y] {
    lassign $span left right
    if {$left < $x1 && $right > $x0} {
      return 0
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return 1
    }
  }
  return 0
}

# Find the nearest place in a cell's own row, within reach of it, where the
# cell fits at a new width, its own sites counted free
proc nearby_span {rows inst width reach} {
  set box [$inst getBBox]
  set y [$box yMin]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set others [lsearch -all -inline -not -exact [dict get $rows $y] [list [$box xMin] [$box xMax]]]
  set trial [dict replace $rows $y $others]
  for {set step 1} {$step * $site <= $reach} {incr step} {
    foreach x [list [expr {[$box xMin] - $step * $site}] [expr {[$box xMin] + $step * $site}]] {
      if {[free_span $trial $y $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  return ""
}

# Delay the ends that are still near the limit. An end that a register of
# the top launches gets 12 ps and a hold buffer at its pin, since sign-off
# read the counters' scan paths up to 2.8 ps worse than this session and its
# floor is 8 ps. Sign-off reads an end that a port launches 6 to 11 ps
# better than this session, which takes its reference register over both
# corners, so those keep 2 ps. Their rows are full and a new cell there was
# legalised up to 85 um away, so the hold buffer that drives such an end
# grows by one site into a free site beside it (HB1xp67 to HB2xp67, HB2xp67
# to HB3xp67), and an end with none stays as it is.
set port_margin 2.0
set reach [expr {round(3.0 * $microns)}]

# Return the port buffers' strip whose region lies nearest a height
proc nearest_strip {y} {
  set found ""
  set best ""
  foreach group [$::block getGroups] {
    if {![string match *_strip [$group getName]] || [$group getRegion] eq "NULL"} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      set gap [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set found $group
      }
    }
  }
  return $found
}
set register_margin 12.0

# Sign-off read the configuration decoder's chain links into the VC
# allocator at 6.7 ps of hold at FF where this session read 12 ps or more,
# once the trimmed tree clocked the decoder about 25 ps sooner (run
# router_39), so the top's own registers' ends aim for 16 ps.
set register_margin 16.0

# The flat check counts the port budgets from the mean clock arrival over
# both levels' registers, which lies about 50 ps before the top's own at SS,
# and it read a chain start that this session left at 2 ps of hold 3.0 ps
# under zero at FF (run router_37), against its floor of 5 ps, so the ends
# that the scan ports launch aim for 10 ps here. The link inputs keep 2 ps:
# their rows are full, and with 10 ps the ECO's hold buffers were legalised
# out of reach and taken back on 232 of them (run router_38). Their flat
# margin comes from the tile, whose budgets give them 5 ps more hold to fix.
set port_margin 10.0
set link_port_margin 2.0
set insert_setup_guard 40.0
set larger_delay [dict create HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R]
set rows [row_cells]
set added {}
set wanted {}
set grown 0
foreach end [find_timing_paths -path_delay min -corner FF -slack_max $register_margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set start [get_property $end startpoint]
  set from_port [get_property $start is_port]
  set slack [get_property $end slack]
  set end_margin $port_margin
  if {$from_port && [regexp {^(rx|tx)_} [get_full_name $start]]} {
    set end_margin $link_port_margin
  }
  if {$from_port && $slack >= $end_margin} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  if {$setup < $insert_setup_guard} {
    puts [format "eco: nothing on %s, setup %.1f ps at SS" $pin $setup]
    continue
  }
  set load [$block findITerm $pin]
  if {$load eq "NULL"} {
    error "eco: no pin $pin"
  }
  # A port-launched end whose driver cannot grow, or grow in place, gets
  # hold buffers inserted at its pin like a register's end. Release 1.4's
  # flow left such ends as they were, and a top laid out against other tile
  # views stopped here on chain starts 22 ps under hold (run router_32).
  set grows 0
  if {$from_port} {
    set inst [[driver_of $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger_delay $master]} {
      set larger [$db findMaster [dict get $larger_delay $master]]
      set box [$inst getBBox]
      set grow [expr {[$larger getWidth] - [[$inst getMaster] getWidth]}]
      if {[free_span $rows [$box yMin] [$box xMax] [expr {[$box xMax] + $grow}]]} {
        set x [$box xMin]
        set grows 1
      } elseif {[free_span $rows [$box yMin] [expr {[$box xMin] - $grow}] [$box xMin]]} {
        set x [expr {[$box xMin] - $grow}]
        set grows 1
      } else {
        set x [nearby_span $rows $inst [$larger getWidth] $reach]
        if {$x ne ""} {
          set grows 1
          puts [format "eco: %s moves %.2f um to grow" [$inst getName] [expr {double($x - [$box xMin]) / $microns}]]
        }
      }
    }
  }
  if {$grows} {
    replace_cell [get_cells [$inst getName]] [$larger getName]
    $inst setLocation $x [$box yMin]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    incr grown
    puts [format "eco: %s to %s on %s, hold %.1f ps at FF" [$inst getName] [$larger getName] $pin $slack]
    set slack [get_property [lindex [find_timing_paths -path_delay min -corner FF -to [get_pins $pin]] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
    if {$slack >= $end_margin} {
      continue
    }
  }

  # Insert hold buffers at the pin until the end reaches its margin, one
  # more only while setup is still over the guard. At a tile's link input
  # the buffer joins the port buffers' strip beside the pin, since the rows
  # along the tile's edge are full: on the tile with the bounded zero tail
  # wait the buffers on u_tile0/tx_ready and u_tile4/tx_ready, which a
  # repair buffer drives, went more than 5 um away and were taken back,
  # leaving both pins under hold (-6.5 and -5.6 ps at FF).
  set margin [expr {$from_port ? $end_margin : $register_margin}]
  lassign [$load getAvgXY] found x y
  set strip ""
  if {$from_port && $end_margin == $link_port_margin} {
    set strip [nearest_strip $y]
  }
  set inserted 0
  while {$inserted < 3 && $setup >= $insert_setup_guard} {
    set buffer [insert_buffer -buffer_cell $small_delay_buffer -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name hold_eco -net_name hold_eco]
    if {$strip ne ""} {
      $strip addInst [$block findInst [get_full_name $buffer]]
    }
    lappend added [get_full_name $buffer]
    dict set wanted [get_full_name $buffer] [list $x $y]
    lappend touched [[$load getNet] getName]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
    incr inserted
    set slack [get_property [lindex [find_timing_paths -path_delay min -corner FF -to [get_pins $pin]] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
    puts [format "eco: %s on %s, hold %.1f ps at FF, setup %.1f ps at SS" $small_delay_buffer $pin $slack $setup]
    if {$slack >= $margin} {
      break
    }
  }
}
puts "eco: $grown hold buffers one site larger, [llength $added] inserted"

# Legalise the new cells, letting their neighbours give way a few sites in
# their rows. Rows by the port counters are full, and new cells legalised
# alone went up to 85 um away. The clock tree, the spine's repeaters and the
# spares stay where they are, and every cell that moves has its nets routed
# again.
set new_cells [concat $added $splits]
if {[llength $new_cells]} {
  set held {}
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {$name in $new_cells} {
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
      dict set places $name [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {10 1}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "eco: $moved cells gave way to the new ones"
}

# Take back a hold buffer that still stands more than 5 um from the place
# that it was put at. Its end keeps its hold, and the check below fails on it.
set most_gap [expr {5.0 * $microns}]
set taken 0
foreach buffer $added {
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [dict get $wanted $buffer] x0 y0
  lassign [[$inst findITerm Y] getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $most_gap} {
    continue
  }
  foreach load $loads {
    $load disconnect
  }
  set touched [lsearch -all -inline -not -exact $touched [$output getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $input
  }
  incr taken
}
puts "eco: $taken hold buffers taken back, more than 5 um from their load"
check_placement -verbose

# Route the touched nets again
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"
source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
keep_spine_low
global_route -end_incremental
set drc_report $::env(STAGE_OUTPUT).drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

# Time the extracted result
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_corners routed

# Swap back the hold buffers on port paths whose ends fell under the setup
# guard once routed, and route their nets again. The estimate before
# routing keeps the old wires, and a hold buffer that then drove a long new
# route to a tile's link pin read 352 ps of slew and 29 ps under setup.
set routed_setup_guard 10.0
set late {}
dict for {name entry} $swapped_from {
  lassign $entry master pin
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  set slew [get_property [get_pins $pin] slew_max]
  if {$setup < $routed_setup_guard || $slew > $split_slew} {
    replace_cell [get_cells $name] $master
    lappend late $name
    puts [format "eco: %s back to %s once routed, setup %.1f ps at SS, slew %.0f ps" $name $master $setup $slew]
  }
}
puts "eco: [llength $late] hold buffers swapped back once routed"
if {[llength $late]} {
  global_route -start_incremental
  set again {}
  foreach name $late {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend again [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $again] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
  extract_for_timing $rules
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_corners after
report_checks -path_delay min -corner FF -group_path_count 3 -format end -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators

# Fail on a miss or a routing violation
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set misses {}
foreach {corner side} {SS max FF min} {
  if {[corner_slack $corner $side] < 0} {
    lappend misses "$side at $corner"
  }
}
if {$violations > 0} {
  lappend misses "$violations routing violations"
}
if {[llength $misses]} {
  error "eco: [join $misses {, }]"
}

# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
