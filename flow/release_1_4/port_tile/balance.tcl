# Hold padding and allocator loop balance of the tile

# Pad the register pins under the hold target with one delay cell in front
# of each, the smallest that meets the target, and return the number of
# pins padded. Most are chain links: the chains are stitched by place, so
# most links join two branches of the clock tree behind different gates and
# carry their skew and the derates of both. The rest are link inputs into
# the gated input register. The built-in hold repair put about three
# buffers on each such pin and filled the tile over its utilisation band;
# one delay cell of the right size takes a fifth of that area. Pins that
# the loop inputs reach are left to the loop balance, and a pin whose
# setup would fall under the setup floor is left to the built-in repair.
proc pad_holds {target setup_floor} {
  set db [ord::get_db]
  set delays [lmap size {1 2 3 4} {$db findMaster HB${size}xp67_ASAP7_75t_R}]
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set ends {}
  foreach corner {SS TT FF} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {![$pin is_top_level_port]} {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  set padded 0
  set cells 0
  foreach name [dict keys $ends] {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $target
        || [llength [find_timing_paths -from $ports -to $pin -path_delay min -slack_max $target]]} {
      continue
    }

    # step through the delay cells, adding a cell when the largest falls short
    set added {}
    set index 0
    while {[get_property $pin slack_min] < $target && [get_property $pin slack_max] >= $setup_floor} {
      if {[llength $added] == 0 || $index == [llength $delays] - 1} {
        lappend added [sta::sta_to_db_inst [insert_buffer -buffer_cell [[lindex $delays 0] getName] \
                                               -load_pins $pin -buffer_name hold_pad -net_name hold_pad]]
        set index 0
      } else {
        incr index
        [lindex $added end] swapMaster [lindex $delays $index]
      }
    }
    if {[get_property $pin slack_max] < $setup_floor} {
      foreach pad [lreverse $added] {
        bypass_pad $pad
        remove_pad $pad
      }
      continue
    }
    incr padded
    incr cells [llength $added]
  }
  puts "holds: $padded pins padded with $cells delay cells"
  return $padded
}

# Return the clock arrival of a pin at one corner, midway between early and
# late, as the port budgets count it
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Return the mean clock arrival of the registers on a clock net, at one corner
proc leaf_arrival {net corner} {
  set sum 0.0
  set count 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [pin_clock_arrival [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]] $corner]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Return the buffer that drives a net, or nothing
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return {}
}

# Drives that the loop leaves and the buffers ahead of them may take: the
# tree's own list. A trial with another tree sets its list before this
# file is read.
if {![info exists ::loop_leaf_sizes]} {
  set ::loop_leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}

# Bring the ungated leaves of the allocator loop registers to the mean
# clock arrival of all registers at the slow corner, which the port budgets
# count from. The tree builder balances the free leaves against the gated
# branches with a buffer of one load ahead of a leaf, and where it took the
# slowest pair, a BUFx4 ahead of a BUFx4 leaf, the loop registers came about
# 10 ps after the mean at the slow corner and 7 ps at the fast one, which
# the loop inputs' hold paid for. Each such leaf and the buffer ahead of it
# take the pair of drives from the tree's own list that brings the leaf
# nearest the mean.
proc balance_loop_leaves {} {
  set db [ord::get_db]
  set sizes [lmap name $::loop_leaf_sizes {$db findMaster $name}]
  set mean [mean_clock_arrival clk SS]
  set leaves {}
  foreach inst [loop_cells] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      dict set leaves [$net getName] $net
    }
  }
  set changed {}
  dict for {name net} $leaves {
    set leaf [net_driver $net]
    if {$leaf eq ""} {
      continue
    }
    set above [net_driver [[$leaf findITerm A] getNet]]
    if {$above eq "" || [llength [[[$leaf findITerm A] getNet] getITerms]] != 2} {
      set above $leaf
    }
    set kept [list [$leaf getMaster] [$above getMaster]]
    set late [expr {[leaf_arrival $net SS] - $mean}]

    # try each pair of drives for the leaf and the delay buffer ahead of it
    set best [list $late $kept]
    foreach leaf_size $sizes {
      foreach above_size $sizes {
        $leaf swapMaster $leaf_size
        $above swapMaster $above_size
        set after [expr {[leaf_arrival $net SS] - $mean}]
        if {abs($after) < abs([lindex $best 0]) - 0.2} {
          set best [list $after [list $leaf_size $above_size]]
        }
      }
    }
    lassign [lindex $best 1] leaf_size above_size
    $leaf swapMaster $leaf_size
    $above swapMaster $above_size
    if {[lindex $best 1] ne $kept} {
      puts [format "balance: leaf %s from %+.1f to %+.1f ps from the mean, %s %s, %s %s" $name $late [lindex $best 0] \
        [$leaf getName] [$leaf_size getName] [$above getName] [$above_size getName]]
      lappend changed $leaf $above
    }
  }
  puts [format "balance: %d of %d loop register leaves resized, mean clock arrival %.1f ps" [expr {[llength $changed] / 2}] \
    [dict size $leaves] $mean]
  return [lsort -unique $changed]
}

# Loop balance aims. Sign-off read the loop inputs' setup up to 1 ps under
# the flow's extraction and their hold up to 0.4 ps under it (run
# port_tile_20), so setup aims 1 ps over its floor of 5 ps, and hold half a
# picosecond over its floor of 2.8 ps at the fast corner and of 0 ps at the
# others.
set loop_setup_aim 6.0
set loop_hold_aims {SS 0.5 TT 0.5 FF 3.3}

# Hold pads in SLVT, whose delay grows least from the fast corner to the
# slow one: small buffers and delay cells, since each edge costs the least
# setup in a different one
set loop_pads {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL}

# Return the cell of a timing pin
proc pin_inst {pin} {
  sta::sta_to_db_inst [$pin instance]
}

# Return the setup margin of an end pin over its aim, and the least hold
# margin over the aims of the corners, with that corner
proc end_slacks {name} {
  set pin [get_pins $name]
  set setup [expr {[get_property $pin slack_max] - $::loop_setup_aim}]
  set hold 1e6
  set worst SS
  foreach {corner aim} $::loop_hold_aims {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path_end ne "" && [get_property $path_end slack] - $aim < $hold} {
      set hold [expr {[get_property $path_end slack] - $aim}]
      set worst $corner
    }
  }
  list $setup $hold $worst
}

# Return the lesser margin over the aims at an end pin
proc end_margin {name} {
  lassign [end_slacks $name] setup hold
  expr {min($setup, $hold)}
}

# Return the register pins that the loop inputs reach with setup or hold
# under the aims plus a window
proc loop_ends {window} {
  set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
  set ends {}
  foreach path_end [find_timing_paths -from $ports -path_delay max -corner SS -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max [expr {$::loop_setup_aim + $window}]] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  foreach {corner aim} $::loop_hold_aims {
    foreach path_end [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 5000 \
                        -endpoint_path_count 1 -slack_max [expr {$aim + $window}]] {
      dict set ends [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  lmap name [dict keys $ends] {expr {[[get_pins $name] is_top_level_port] ? [continue] : $name}}
}

# Return the worst path to an end pin: setup at the slow corner, or hold at
# the corner where it is least over its aim
proc worst_path {name side} {
  if {$side eq "max"} {
    return [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner SS -group_path_count 1] 0]
  }
  set corner [lindex [end_slacks $name] 2]
  lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner $corner -group_path_count 1] 0
}

# Return the masters of a cell's kind that are at least as fast in threshold
# voltage, since no loop cell goes back to a slower one, and that fit where
# it stands once routed
set vt_rank {R 0 L 1 SL 2}
proc balance_masters {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind flavour]} {
    return {}
  }
  if {![info exists ::balance_kinds]} {
    set ::balance_kinds {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$other getName] -> other_kind]} {
          dict lappend ::balance_kinds $other_kind $other
        }
      }
    }
  }
  set found {}
  foreach other [dict get $::balance_kinds $kind] {
    regexp {_(L|R|SL)$} [$other getName] -> other_flavour
    if {$other ne $master && [dict get $::vt_rank $other_flavour] >= [dict get $::vt_rank $flavour]
        && (!$::balance_in_place || [fits_where_placed $inst $other])} {
      lappend found $other
    }
  }
  return $found
}

# Whether moves may add, take out or resize pads, or only size the cells,
# and whether other ends may fall as far as the worst margin
set balance_pads 1
set balance_shared 0

# Tell whether a cell of another width fits where the cell stands: in its
# own width, or in the free sites to its right
set balance_in_place 0
proc fits_where_placed {inst master} {
  set box [$inst getBBox]
  set low [$box xMin]
  set high [expr {$low + [$master getWidth]}]
  if {[$master getWidth] <= [$box getDX]} {
    return 1
  }
  if {$high > [[[ord::get_db_block] getCoreArea] xMax]} {
    return 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] < $high && [$other_box xMax] > $low} {
      return 0
    }
  }
  return 1
}

# Give a cell another master with its lower left corner kept
proc resize_kept {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

proc is_pad {inst} {
  regexp {^(loop_hold|loop_pad)} [$inst getName]
}

# Join a pad's loads to the net ahead of it, or back to the pad, and
# return the loads
proc bypass_pad {pad {loads {}}} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  if {[llength $loads] == 0} {
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    set target $input
  } else {
    set target $output
  }
  foreach term $loads {
    $term disconnect
    $term connect $target
  }
  return $loads
}

# Take out a pad that drives nothing
proc remove_pad {pad} {
  set output [[$pad findITerm Y] getNet]
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Return the moves for an end, each an action with its arguments: a pad in
# front of an input pin of the hold path behind the port buffer, another
# size for a pad of the path, a pad taken out, or another master for a cell
# of the path or for the capturing register.
proc end_moves {name side} {
  set moves {}
  set path_end [worst_path $name $side]
  set behind_port 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [pin_inst $pin]
    if {[get_property $pin direction] eq "output"} {
      set behind_port 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {[is_pad $inst] && $::balance_pads} {
        foreach master $::loop_pads {
          if {$master ne [[$inst getMaster] getName]} {
            lappend moves [list size $inst [[ord::get_db] findMaster $master]]
          }
        }
        lappend moves [list unpad $inst]
      } elseif {![is_pad $inst]} {
        foreach master [balance_masters $inst] {
          lappend moves [list size $inst $master]
        }
      }
    } elseif {$side eq "min" && $behind_port && $::balance_pads} {
      foreach master $::loop_pads {
        lappend moves [list pad [get_full_name $pin] $master]
      }
    }
  }

  # the capturing register's drive sets its setup and hold times
  set end_inst [pin_inst [get_pins $name]]
  foreach master [balance_masters $end_inst] {
    if {[string match SDFH* [$master getName]]} {
      lappend moves [list size $end_inst $master]
    }
  }
  return $moves
}

# Apply a move and return the move that undoes it
proc apply_move {move} {
  lassign $move action first second
  switch $action {
    size {
      set kept [$first getMaster]
      set touch [$first isDoNotTouch]
      $first setDoNotTouch 0
      resize_kept $first $second
      $first setDoNotTouch $touch
      return [list size $first $kept]
    }
    pad {
      set pad [insert_buffer -buffer_cell $second -load_pins [get_pins $first] -buffer_name loop_pad -net_name loop_pad]
      return [list cut [sta::sta_to_db_inst $pad]]
    }
    unpad {
      return [list rejoin $first [bypass_pad $first]]
    }
    cut {
      bypass_pad $first
      remove_pad $first
      return {}
    }
    rejoin {
      bypass_pad $first $second
      return {}
    }
  }
}

# Take out a pad that a move left without loads
proc finish_move {move} {
  if {[lindex $move 0] eq "unpad"} {
    remove_pad [lindex $move 1]
  }
}

# Name a move for the log
proc describe_move {move} {
  lassign $move action first second
  switch $action {
    size {
      return "[$first getName] to [$second getName]"
    }
    pad {
      return "$second in front of $first"
    }
    unpad {
      return "[$first getName] taken out"
    }
  }
}

# Return the margins of the ends, by name
proc end_margins {ends} {
  set margins {}
  foreach name $ends {
    dict set margins $name [end_margin $name]
  }
  return $margins
}

# Worst setup and hold of the design, in ps
proc design_slacks {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Return the margin that pads can make of an end's setup and hold: where
# hold binds, a pad buys a picosecond of hold at the fast corner for about
# 1.7 ps of setup at the slow one, so the two meet at their weighted mean;
# where setup binds, pads do not help
set loop_exchange 1.7
proc end_potential {name} {
  lassign [end_slacks $name] setup hold
  if {$setup < $hold} {
    return $setup
  }
  expr {($setup + $::loop_exchange * $hold) / (1.0 + $::loop_exchange)}
}

# Try the moves of one end and make the best. For the window a move is
# judged by the margin that pads can make of the end, and for the margin by
# the end's margin with that added, so that a pad that wastes setup loses.
# No other end may fall below the lesser of its own margin and the end's
# margin before or after, nor the design's worst setup and hold. Where
# ends share cells, they may be let fall as far as the worst margin of all
# ends, so that a move that helps one end much and its neighbours a little
# less is still made.
proc best_move {name kind margins} {
  set before [dict get $margins $name]
  set potential [end_potential $name]
  set side [expr {[lindex [end_slacks $name] 0] < [lindex [end_slacks $name] 1] ? "max" : "min"}]
  lassign [design_slacks] design_setup design_hold
  set worst [tcl::mathfunc::min {*}[dict values $margins]]
  set best {}
  foreach move [end_moves $name $side] {
    set undo [apply_move $move]
    set after [end_margin $name]
    set gain [expr {[end_potential $name] - $potential}]
    set score [expr {$kind eq "margin" ? ($after > $before + 0.05 ? $after - $before + $gain : 0.0) : $gain}]
    set floor [expr {min($before, $after)}]
    set fair [expr {$score > 0.05 && ($best eq "" || $score > [lindex $best 0])}]
    if {$fair} {
      lassign [design_slacks] setup hold
      set fair [expr {$setup >= min($design_setup, $floor + $::loop_setup_aim) - 0.01
                      && $hold >= min($design_hold, $floor + 0.5) - 0.01}]
    }
    if {$fair} {
      dict for {other margin} $margins {
        set now [end_margin $other]
        if {$other ne $name && $now < min($margin, $floor) - 0.01 && (!$::balance_shared || $now < $worst - 0.01)} {
          set fair 0
          break
        }
      }
    }
    if {$fair} {
      set best [list $score $move]
    }
    apply_move $undo
  }
  if {$best eq ""} {
    return 0
  }
  set move [lindex $best 1]
  set text [describe_move $move]
  apply_move $move
  finish_move $move
  puts [format "balance: %s margin %.1f to %.1f ps, %s" $name $before [end_margin $name] $text]
  return 1
}

# Raise the margins of the loop ends under their aims, the worst first:
# first their windows, then their margins, or the margins alone, which
# never lowers the worst margin. Return the number of moves made.
proc balance_loop_paths {rounds {kinds {window margin}}} {
  set made 0
  set pads [lmap inst [[ord::get_db_block] getInsts] {expr {[is_pad $inst] ? $inst : [continue]}}]
  foreach inst $pads {
    $inst setDoNotTouch 0
  }
  set ends [loop_ends 4.0]
  puts "balance: [llength $ends] loop ends within 4 ps of the aims"
  for {set round 0} {$round < $rounds} {incr round} {
    set count 0
    foreach kind $kinds {
      set margins [end_margins $ends]
      foreach name [lmap entry [lsort -real -index 1 [lmap {key value} $margins {list $key $value}]] {lindex $entry 0}] {
        if {[dict get $margins $name] >= 0.0} {
          continue
        }
        if {[best_move $name $kind $margins]} {
          set margins [end_margins $ends]
          incr count
        }
      }
    }
    incr made $count
    set worst [tcl::mathfunc::min {*}[dict values [end_margins $ends]]]
    puts [format "balance: round %d, %d moves, worst margin %.1f ps" $round $count $worst]
    if {$count == 0} {
      break
    }
  }

  # keep the pads from later repair, which would buffer across them
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_pad $inst]} {
      $inst setDoNotTouch 1
    }
  }
  return $made
}

# Legalise the given cells into free sites, every other cell held in place
proc legalise_only {cells} {
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Return the signal nets that have lost their wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms > 1 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Route the given nets again on M2 to M6, and the nets of any violation
# that is left, wires and all
proc reroute_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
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
    puts "balance: $violations routing violations on [llength $faulty] nets, routed again"
    foreach name $faulty {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "balance: $violations routing violations"
}

# Record each cell's master, and return the cells added or resized since
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Return the signal nets of the given cells
proc cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict keys $nets
}
