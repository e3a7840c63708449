# Paths inside the tile, on the routed tile with its spares
#
# The router's flat timing holds every path to 40 ps of setup at SS, while
# the tile's own floor of 5.0 ps falls on paths whose budgets count from the
# tile's ports. Timed flat, release 1.4's first build read +22.0 ps of setup
# from the RC1 weights to the VC allocation pointer (+11.1 ps in the flow's
# extraction of the tile alone). This stage repairs the paths between the
# tile's own registers and clock gates to a setup margin of their own, with
# the port paths left out of that repair, by threshold swaps alone.
#
# No wire and no clock pin changes. Sign-off counts the port budgets from
# the register whose clock arrival lies nearest the mean, and registers
# within 0.005 ps of the mean differ by up to 3 ps in their late arrival. In
# trials that added hold pads on scan links and routed their nets, even with
# every other net held, sign-off took another register, and the loop paths,
# unchanged, read up to 1.3 ps less setup and 1.2 ps less hold, under the
# tile's floors. A threshold swap changes neither a wire nor the clock
# network, so the budgets stay as the loop stage balanced them.

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Setup margin inside the tile in the flow's extraction, which read the
# worst such path 11 ps under flat timing
set internal_setup_margin 38.0

# A plain stand-in for a setup repair by threshold swaps alone, which the
# layout tool's own procedures replace
if {[info commands repair_setup_vt_only] eq ""} {
  proc repair_setup_vt_only {args} {
    repair_timing -setup -sequence vt_swap {*}$args
  }
}

# Leave the port paths out of the timing while a script runs
proc without_port_paths {script} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_false_path -from $inputs
  set_false_path -to $outputs
  set failed [catch {uplevel 1 $script} result options]
  unset_path_exceptions -from $inputs
  unset_path_exceptions -to $outputs
  if {$failed} {
    return -options $options $result
  }
  return $result
}

# Repair setup between the tile's own registers and clock gates to the
# margin, with the allocator loop's inputs and cells held, which the loop
# balance has set. With the port paths out of the timing, a repair free to
# size every cell for area took the port paths to -919 ps in a trial. Only
# SLVT cells may be chosen, so that every swap goes to the fastest
# threshold, as a setup repair: in trials the swaps also took one cell from
# LVT to a smaller RVT one and one from SLVT to a larger LVT one, and
# release 1.4 swaps no cell to a slower threshold.
proc repair_internal_setup {margin} {
  set before [sta::worst_slack -max]
  set nets [get_nets [lmap net [loop_input_nets] {$net getName}]]
  set cells [get_cells [lmap inst [loop_cells] {expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]}}]]
  set slower [get_lib_cells [list */*_ASAP7_75t_R */*_ASAP7_75t_L]]
  set_dont_touch $nets
  set_dont_touch $cells
  set_dont_use $slower
  without_port_paths {
    puts [format "inside: worst setup inside the tile %.1f ps before repair" [sta::worst_slack -max]]
    repair_setup_vt_only -setup_margin $margin
    puts [format "inside: worst setup inside the tile %.1f ps after repair to %.1f ps" [sta::worst_slack -max] $margin]
  }
  unset_dont_use $slower
  set_dont_use $::dont_use_cells
  unset_dont_touch $nets
  unset_dont_touch $cells
  puts [format "inside: worst setup of the tile %.1f ps before, %.1f ps after" $before [sta::worst_slack -max]]
}

# Record each clock net's wires, to show that they stay
proc clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [[$net getWire] getLength]
    }
  }
  return $wires
}

extract_for_timing $rules
read_tree_constraints
without_port_paths {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair by threshold swaps, then show that no cell changed its footprint or
# its place and that no wire changed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [[$inst getMaster] getWidth]]
}
set clocks_before [clock_wires]
repair_internal_setup $internal_setup_margin
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "inside: the repair added $name"
  }
  lassign [dict get $before $name] master place width
  if {[$inst getMaster] ne $master} {
    if {[[$inst getMaster] getWidth] != $width || [$inst getLocation] ne $place} {
      error "inside: $name changed its footprint or place"
    }
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      error "inside: $name went to [[$inst getMaster] getName], not to SLVT"
    }
    lappend swapped "$name [$master getName] -> [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "inside: the repair removed cells"
}
if {[clock_wires] ne $clocks_before} {
  error "inside: the repair moved clock wires"
}
puts "inside: [llength $swapped] cells to another threshold voltage"
foreach line $swapped {
  puts "inside:   $line"
}

# Report on the extracted wires, which are those of the loop stage
read_tree_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
without_port_paths {
  puts "inside: paths within the tile"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner SS -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner FF -group_path_count 3 -format end -digits 1
}

save_stage
