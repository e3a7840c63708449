# Power estimate at the workload

# Load the stage's database at the typical corner, where power is signed off
set ::env(CORNER) TT
set design $::env(DESIGN)
if {$design eq "router"} {
  source $::env(FLOW_DIR)/router/load.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  raise_long_nets
  source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
  keep_spine_low
} else {
  source $::env(FLOW_DIR)/common/load.tcl
  source $::env(FLOW_DIR)/port_tile/layers.tcl
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Estimate the wires of the placement, or of a global route made here
set wires [expr {[info exists ::env(POWER_WIRES)] ? $::env(POWER_WIRES) : "placement"}]
if {$wires eq "global_routing"} {
  global_route
  estimate_parasitics -global_routing
} elseif {$wires eq "placement"} {
  estimate_parasitics -placement
} else {
  error "power: unknown wires $wires"
}

source $::env(FLOW_DIR)/release_1_4/common/activity.tcl

# Report the library's groups
report_power

# Find the clock network: the buffers, inverters and clock gates from the
# clock port down to the registers and tiles
set block [ord::get_db_block]
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[$iterm getIoType] ne "INPUT" || [dict exists $clock_cells $name]
        || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells $name 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
}

# Sort the cells by their part in the layout
proc part_of {name cell} {
  if {[dict exists $::clock_cells $name]} {
    return "clock tree"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return registers
  }
  if {[regexp {^(rebuffer|load_slew|max_length|wire|split|max_cap|max_fanout|spine_repeater)} $name]} {
    return repeaters
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[regexp {^(hold|loop_hold)} $name]} {
    return "hold buffers"
  }
  if {[string match port_tile $cell]} {
    return tiles
  }
  return logic
}

# Add up each part and report it in mW
set scene [sta::cmd_scene]
set parts {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  set part [part_of [get_full_name $inst] $cell]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {![dict exists $parts $part]} {
    dict set parts $part {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $parts $part] count sum_internal sum_switching sum_leakage sum_total
  dict set parts $part [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}
puts [format "power: %-14s %7s %10s %10s %10s %10s" part cells internal switching leakage total]
set all 0.0
foreach part [lsort [dict keys $parts]] {
  lassign [dict get $parts $part] count internal switching leakage total
  set all [expr {$all + $total}]
  puts [format "power: %-14s %7d %10.3f %10.3f %10.4f %10.3f" $part $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts [format "power: %-14s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$all * 1e3}]]
