# Router hold ECO on the routed database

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

# Plain stand-in for the layout tool's own extraction, replaced by the file
# of its commands that the make include names
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
if {[info exists ::env(LAYOUT_PROCS)] && $::env(LAYOUT_PROCS) ne ""} {
  source $::env(LAYOUT_PROCS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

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

# Swap back a hold buffer whose end fell under the routing stage's setup
# margin. On release 1.4's top some link inputs lost up to 120 ps to it,
# not the 31 ps of release 1.3.
set restored 0
dict for {name entry} $swapped_from {
  lassign $entry master pin
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  if {$setup < $route_setup_margin} {
    replace_cell [get_cells $name] $master
    incr restored
    puts [format "eco: %s back to %s, setup %.1f ps at SS" $name $master $setup]
  }
}
puts "eco: $restored hold buffers swapped back"

# Buffer the ends that are still near the limit, beside the net's driver.
# Scan paths between the top's counters sit in full rows too, and sign-off
# read one of them 1.5 ps worse than this session.
set insert_margin 4.0
set insert_setup_guard 40.0
set pins [hold_ends $insert_margin]
set added {}
foreach pin $pins {
  set driver [driver_of $pin]
  if {$driver eq "NULL"} {
    error "eco: $pin has no driving cell"
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_pins $pin]] 0] slack]
  if {$setup < $insert_setup_guard} {
    puts [format "eco: no buffer on %s, setup %.1f ps at SS" $pin $setup]
    continue
  }
  lassign [$driver getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name hold_eco -net_name hold_eco]
  lappend added [get_full_name $buffer]
  lappend touched [[$driver getNet] getName]
  lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
puts "eco: [llength $added] $port_buffer inserted"

# Legalise the new cells alone
if {[llength $added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Take back a buffer that the legaliser put more than 5 um from its driver.
# Its end keeps its hold, and the check below fails on it.
set most_gap [expr {5.0 * $microns}]
set taken 0
foreach buffer $added {
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [[$inst findITerm A] getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $most_gap} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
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
puts "eco: $taken inserted buffers taken back, more than 5 um from their driver"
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
global_route -end_incremental
set drc_report $::env(STAGE_OUTPUT).drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

# Time the extracted result
extract_for_timing $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_corners after
report_checks -path_delay min -corner FF -group_path_count 3 -format end -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1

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
