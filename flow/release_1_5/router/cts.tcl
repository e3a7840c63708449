# Router clock tree, release 1.5

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets
source $::env(FLOW_DIR)/release_1_4/router/spine.tcl
keep_spine_low
set block [ord::get_db_block]
set_wire_rc -clock -layer M6

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Return the input pin of a buffer that insert_buffer made
proc input_of {buffer} {
  get_pins [get_full_name $buffer]/A
}

# Make the spare port groups ahead of the tree, one for each tile between
# the buffers of tx_ready and rx_ready, so that they hold their places
# before repair fills the strips. The rest of the spares come in on the
# routed top. Position 00 stays empty, as in release 1.2. The nearest
# ungated leaf of the top's tree lies 99 to 287 um from a group, and a tap
# of their own for the eight registers took 22 more clock cells and 0.25 mW
# more clock power (1.502 against 1.257 mW on the placement, at TT).
source $::env(FLOW_DIR)/common/spares.tcl
lset spare_positions 8 XOR2xp5_ASAP7_75t_L
proc port_buffer {port side} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no port $port"
  }
  foreach term [[$bterm getNet] getITerms] {
    if {($side eq "load" && [$term isInputSignal]) || ($side eq "driver" && [$term isOutputSignal])} {
      return [$term getInst]
    }
  }
  error "spares: no $side on $port"
}
set port_positions [concat [lreplace $spare_positions 0 0 none] HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R]
set port_groups {}
for {set tile 0} {$tile < 8} {incr tile} {
  set buffers [list [port_buffer "tx_ready\[$tile\]" load] [port_buffer "rx_ready\[$tile\]" driver]]
  set place [middle_of $buffers]
  set cells [make_group $tile $port_positions $place]
  foreach cell $cells {
    $cell setPlacementStatus NONE
  }
  dict set port_groups $tile [list $cells $place]
}
row_spans
dict for {group entry} $port_groups {
  lassign $entry cells place
  place_in_rows $cells $place
}
check_placement -verbose

# Tie every data input of a group to its tie cell. Fix the groups in place
# and keep them and their tie nets, since the repairs behind the tree split
# a group's tie cell and moved a cell 84 um otherwise.
dict for {group entry} $port_groups {
  set cells [lindex $entry 0]
  set tie [odb::dbNet_create $block [format "spare_g%02d_tie" $group]]
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[string match TIELO* [[$inst getMaster] getName]] && $pin eq "L"} {
        $term connect $tie
      } elseif {[$term isInputSignal]} {
        $term connect $tie
      }
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
}
report_groups [dict map {group entry} $port_groups {lindex $entry 0}]

# Find the sinks: eight tile clock pins, the top's clock gates, the tile
# chains' end registers on the west edge and the top's other clock pins
set tile_pins [lmap inst [tiles] {get_pins [$inst getName]/clk}]
set tile_names [lmap pin $tile_pins {get_full_name $pin}]
set gate_pins {}
set end_pins {}
set flop_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_full_name $pin] in $tile_names} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_pins $pin
  } elseif {[regexp {^scan_end_} [get_full_name $cell]]} {
    lappend end_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set flop_names [lmap pin $flop_pins {get_full_name $pin}]
set end_names [lmap pin $end_pins {get_full_name $pin}]
puts "cts: [llength $tile_pins] tile clock pins, [llength $gate_pins] clock gates, [llength $end_pins] chain ends,\
  [llength $flop_pins] other top clock pins"

# Find the spine centre and each tile's clock pin
set spine_bottom [um [[[lindex [tiles] 0] getBBox] yMax]]
set spine_top [um [[[lindex [tiles] 4] getBBox] yMin]]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set columns {}
foreach inst [lrange [tiles] 0 3] {
  lassign [[$inst findITerm clk] getAvgXY] found x
  lappend columns [um $x]
}
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

# Tap the top's registers at the centre, the gated ones apart, since the tree
# builder does not balance a gated branch against a free one. The tile chains'
# end registers in the west strip get a tap of their own too. Hung on the
# other registers' tap, they and the start registers stretched that tree by
# some 300 um of wire, and the link inputs lost 15 ps of hold at FF. The start
# registers stay on that tap: with them on the end registers' tap, the setup
# repair at global routing was taken back and routing missed by 72 ps.
set taps {}
foreach name {flops gates ends} pins [list $flop_pins $gate_pins $end_pins] {
  if {[llength $pins]} {
    dict set taps $name [insert_buffer -buffer_cell $tap_buffer -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name clk_top_$name -net_name clk_top_$name]
  }
}
set tap_nets [lmap tap [dict values $taps] {get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]}]

# Build the H-tree: a leaf buffer at each tile column drives the tile below and
# the tile above, a branch buffer between each pair of columns drives two leaves
set leaves {}
for {set k 0} {$k < 4} {incr k} {
  lappend leaves [insert_buffer -buffer_cell $leaf_buffer -load_pins [list [lindex $tile_pins $k] [lindex $tile_pins [expr {$k + 4}]]] \
    -location [list [lindex $columns $k] $centre_y] -buffer_name clk_leaf_$k -net_name clk_leaf_$k]
}
set branches {}
foreach side {west east} pair {{0 1} {2 3}} {
  set x [expr {([lindex $columns [lindex $pair 0]] + [lindex $columns [lindex $pair 1]]) / 2}]
  lappend branches [insert_buffer -buffer_cell $branch_buffer \
    -load_pins [list [input_of [lindex $leaves [lindex $pair 0]]] [input_of [lindex $leaves [lindex $pair 1]]]] \
    -location [list $x $centre_y] -buffer_name clk_branch_$side -net_name clk_branch_$side]
}
set root [insert_buffer -buffer_cell $root_buffer \
  -load_pins [concat [list [input_of [lindex $branches 0]] [input_of [lindex $branches 1]]] [lmap tap [dict values $taps] {input_of $tap}]] \
  -location [list $centre_x $centre_y] -buffer_name clk_root -net_name clk_root]

# Run the trunk from clk up the west margin and along the spine to the root,
# with a buffer every trunk step, placed back from the root
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set rise [expr {$centre_y - [um $pin_y]}]
set length [expr {$rise + $centre_x - $pin_x}]
set trunk {}
set load [input_of $root]
for {set distance [expr {$length - $trunk_step}]} {$distance > 0} {set distance [expr {$distance - $trunk_step}]} {
  if {$distance <= $rise} {
    set location [list $pin_x [expr {[um $pin_y] + $distance}]]
  } else {
    set location [list [expr {$pin_x + $distance - $rise}] $centre_y]
  }
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [list $load] -location $location \
    -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk $buffer
  set load [input_of $buffer]
}
puts [format "cts: trunk of %.0f um with %d buffers" $length [llength $trunk]]

# Keep the hand-built tree as built, on M6 and M7 at twice the width and spacing
set hand_built [concat $trunk [list $root] $branches $leaves]
set hand_nets [list clk]
foreach buffer $hand_built {
  lappend hand_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
set_dont_touch $hand_built
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $hand_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Build the tree of the top's registers under the taps, with each gated branch listed
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set gated [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/GCLK]]
  if {[llength $gated]} {
    lappend tap_nets [get_full_name $gated]
  }
}
clock_tree_synthesis -clk_nets $tap_nets -root_buf $tap_buffer -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the tile's insertion delay from its slow view: its latest register,
# at the slew that the tree gives its clock pin. The link input registers
# sit behind a clock gate and are among the tile's latest, and the top's
# port budgets count from its own registers, so the middle of the tile's
# registers (191 ps) took the link inputs from -11.1 to -19.8 ps of hold at
# FF ahead of the hold ECO. The shared setting of 210 ps came from release
# 1.0's tile.
proc quoted_after {text start key} {
  set at [string first $key $text $start]
  if {$at < 0} {
    return {}
  }
  set from [expr {[string first \" $text $at] + 1}]
  set to [string first \" $text $from]
  list $to [string range $text $from [expr {$to - 1}]]
}
proc view_insertion {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : max_clock_tree_path;" $text]
  set rise [string first "cell_rise(" $text $at]
  if {$at < 0 || $rise < 0} {
    error "cts: no max_clock_tree_path in $lib"
  }
  set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
  set table [string first "lu_table_template($template)" $text]
  lassign [quoted_after $text $rise values(] end values
  lassign [quoted_after $text $table index_1(] end index
  if {$table < 0 || $values eq "" || $index eq ""} {
    error "cts: no table of the max_clock_tree_path in $lib"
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
estimate_parasitics -placement
set tile_slew [tcl::mathfunc::max {*}[lmap pin $tile_pins {get_property $pin slew_max}]]
set tile_insertion [view_insertion $::env(TILE_LIB_DIR)/port_tile_SS.lib $tile_slew]
puts [format "cts: tile insertion %.1f ps from the tile's view, at %.1f ps of slew" $tile_insertion $tile_slew]

# Delay the top's registers to meet the tile's registers, which see the
# tile's own insertion delay behind their clock pin
proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
report_worst_slack -max -digits 1
set registers [dict create flops [get_pins $flop_names] ends [expr {[llength $end_names] ? [get_pins $end_names] : {}}] gates {}]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$name ni $flop_names && $name ni $end_names && $name ni $tile_names} {
    dict lappend registers gates $pin
  }
}
# A delay buffer adds about 26 ps at SS, so a tap takes one more while its
# registers are at least half of that early
set delay_step 26.0
for {set pass 0} {$pass < 30} {incr pass} {
  set target [expr {[tcl::mathfunc::max {*}[arrivals $tile_pins]] + $tile_insertion}]
  set added 0
  dict for {name tap} $taps {
    if {[llength [dict get $registers $name]] == 0} {
      continue
    }
    set lag [expr {$target - [mean [arrivals [dict get $registers $name]]]}]
    puts [format "cts: %s registers %.1f ps before the tile registers" $name $lag]
    if {$lag >= $delay_step / 2} {
      set_dont_touch [insert_buffer -buffer_cell $delay_buffer -load_pins [list [input_of $tap]] \
        -location [list $centre_x $centre_y] -buffer_name clk_delay_$name -net_name clk_delay_$name]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
set spread [expr {[tcl::mathfunc::max {*}[arrivals $tile_pins]] - [tcl::mathfunc::min {*}[arrivals $tile_pins]]}]
puts [format "cts: tile clock pins within %.1f ps" $spread]

# Trim the gated branches that end far past the tile registers. The tree
# builder balances each gated branch against the rest of the tree with
# buffers of one load between the gate and its leaves, and in release 1.4
# that put the configuration decoder's value registers 66 ps after the
# tile's latest register and set the clock skew over both levels (98.5 ps).
# Such a buffer adds about 25 ps at SS. The tile's own registers spread
# over about 33 ps, so a branch that ends at most 30 ps past them keeps the
# skew near 65 ps, under the target of 85, and is left as built, since every
# change to the tree moves the top's repairs behind it.
set trim_past 30.0
proc branch_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend pins {*}[branch_pins [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    } elseif {[string match */CLK [get_full_name $pin]] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
# A buffer that is the only load of another buffer can go, its loads then
# driven by that buffer. The buffer that the gate drives stays, since the
# gate's own drive is weak: with it taken out, a counter branch ended 54 ps
# later, not sooner. The one nearest the gate goes first.
proc chain_buffers {net {below_gate 0}} {
  set chain {}
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    if {$below_gate && [llength $loads] == 1} {
      lappend chain [get_full_name $cell]
    }
    lappend chain {*}[chain_buffers [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] 1]
  }
  return $chain
}
proc remove_chain_buffer {name} {
  set inst [$::block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set target [expr {[tcl::mathfunc::max {*}[arrivals $tile_pins]] + $tile_insertion}]
set trimmed 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set gated [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GCLK]]
  if {[llength $gated] == 0} {
    continue
  }
  while {1} {
    set pins [branch_pins $gated]
    if {[llength $pins] == 0} {
      break
    }
    set late [tcl::mathfunc::max {*}[arrivals $pins]]
    set chain [chain_buffers $gated]
    if {$late <= $target + $trim_past || [llength $chain] == 0} {
      break
    }
    puts [format "cts: %s branch ends %.1f ps past the tile registers, %d buffers that could go, removing %s" \
      [get_full_name $gate] [expr {$late - $target}] [llength $chain] [lindex $chain 0]]
    remove_chain_buffer [lindex $chain 0]
    incr trimmed
    estimate_parasitics -placement
  }
}
puts "cts: $trimmed buffers removed from gated branches"

# Report the branches that still end far past the tile registers
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pins [branch_pins [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  if {[llength $pins]} {
    set late [tcl::mathfunc::max {*}[arrivals $pins]]
    if {$late > $target + $trim_past} {
      puts [format "cts: %s branch of %d registers ends %.1f ps past the tile registers" [get_full_name $gate] \
        [llength $pins] [expr {$late - $target}]]
    }
  }
}
foreach name {flops gates ends} {
  set pins [dict get $registers $name]
  if {[llength $pins]} {
    set values [arrivals $pins]
    puts [format "cts: %s registers %.1f to %.1f ps against the tile registers at %.1f ps" $name \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
}

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold behind the tree. The scan flops keep their checks at
# SI with scan_en at 0, so this also repairs hold along the chains.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
