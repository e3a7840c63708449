# Router hold of the scan enable in shift mode, release 1.6

# Read both corners in shift mode, in which scan_en is timed. The func mode
# that the other stages read holds it at 0, so nothing else delays it.
set ::SIGNOFF_MODE shift
source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_LIB_DIR)/port_tile_$corner.lib
}
read_db $::env(STAGE_INPUT)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set design router
foreach file {LAYOUT_PROCS LAYOUT_HOOKS} {
  if {[info exists ::env($file)] && $::env($file) ne ""} {
    source $::env($file)
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the loads of scan_en under the margin at either corner, worst first
proc scan_enable_ends {margin} {
  set ends {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports scan_en] \
        -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# The chain end registers and the tile reset register stand beside the
# scan_en pin and are clocked about 60 ps after the mean arrival that its
# input delay counts from, so scan_en reached them up to 95 ps inside the
# hold window at SS (run router_42). Put a delay cell and a buffer ahead of
# the loads that are short, once a round, until each has the margin. A
# delay cell that drove 15 loads alone gave them 398 ps of slew against the
# limit of 320 ps (run router_44), so a buffer drives them.
set margin 20.0
set delay_cell HB4xp67_ASAP7_75t_R
set drive_cell BUFx4f_ASAP7_75t_R
set added 0
set drivers {}
for {set round 1} {$round <= 8} {incr round} {
  set ends [scan_enable_ends $margin]
  if {[dict size $ends] == 0} {
    break
  }
  set worst [tcl::mathfunc::min {*}[dict values $ends]]
  puts [format "scan hold: round %d, %d loads of scan_en under %.0f ps, worst %.1f ps" $round [dict size $ends] $margin $worst]
  set by_net {}
  foreach pin [dict keys $ends] {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $by_net {
    set driver [insert_buffer -buffer_cell $drive_cell -load_pins $pins -buffer_name scan_hold_drive -net_name scan_hold_net]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $driver]/A] -buffer_name scan_hold -net_name scan_hold_net]
    incr added 2
    lappend drivers [get_full_name $driver]
    puts "scan hold: [get_full_name $delay] and [get_full_name $driver] ahead of [llength $pins] loads of $net"
  }
  estimate_parasitics -placement
}
set ends [scan_enable_ends $margin]
if {[dict size $ends] > 0} {
  error "scan hold: [dict size $ends] loads of scan_en still under $margin ps after $added delay cells"
}
puts "scan hold: $added cells added"

detailed_placement
check_placement -verbose

# Report, and stop on a slew over the limit at the new cells' loads
estimate_parasitics -placement
set slew_limit 320.0
set worst_slew 0.0
foreach driver $drivers {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]] -filter "direction == input"] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
}
puts [format "scan hold: worst slew at the new loads %.1f ps" $worst_slew]
if {$worst_slew > 0.9 * $slew_limit} {
  error "scan hold: slew $worst_slew ps at the new loads, over 90% of $slew_limit ps"
}
foreach corner {SS FF} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -from [get_ports scan_en] -group_path_count 1] 0]
  puts [format "scan hold: scan_en hold at %s %.1f ps at %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
