# Switch request register paths

source $::env(FLOW_DIR)/common/load.tcl

# Buffer the ports and repair the design as the place stage does, on a
# checkpoint ahead of it
if {$::env(REQUEST_BUFFER)} {
  buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
  buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
  estimate_parasitics -placement
  repair_design
}
estimate_parasitics -placement

# Find the D pins of the input unit's request registers
set ends {}
foreach name {request_valid read_vc request_port request_vc request_tail sa_pointer} {
  set cells [get_cells "u_input.${name}*"]
  if {[llength $cells] == 0} {
    error "request: no register u_input.$name"
  }
  foreach cell $cells {
    lappend ends [get_pins [get_full_name $cell]/D]
  }
}
puts "request registers: [llength $ends]"

# Report the worst path into them from anywhere, from registers and from
# the allocator loop inputs
set loop_inputs [get_ports {va_gnt* sa_gnt xb_valid* xb_sel* xb_vc* cfg_cmd_ready}]
foreach kind {all registers loop_inputs} {
  set options [list -to $ends]
  if {$kind eq "registers"} {
    lappend options -from [all_registers -clock_pins]
  } elseif {$kind eq "loop_inputs"} {
    lappend options -from $loop_inputs
  }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "request: no path for $kind"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "request_slack %s %.1f %s %s" $kind [get_property $path slack] $start $end]
  report_checks {*}$options -path_delay max -format full -fields {fanout cap slew} -digits 1
}
