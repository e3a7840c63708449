# Top scan chains and scan enable tree

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set first_chain 32

# Find the top's scan flops with their places, keeping the tile chains'
# start registers apart
set flops {}
set start_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^scan_start\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    dict set start_flops $port $inst
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[dict size $start_flops] != 32} {
  error "stitch: [dict size $start_flops] tile chain start registers, not 32"
}
set count [llength $flops]
if {$count < $chains} {
  error "stitch: only $count scan flops"
}

# Cut the flops into four columns of equal count, west to east, and walk each
# column in bands of four rows, turning at each end
set band [expr {[[$db findMaster $tap_cell] getHeight] * 4}]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column {}
  foreach flop [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend column [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lappend orders [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $column]] {lindex $flop 0}]
}

# Return the net of a port, giving it a new one where it has none
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Return the net of an output pin, giving it a new one where it has none
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$term getNet]
}

# Give scan_out a net of its own. The RTL ties it low, and the tie cell goes
# once it drives nothing.
proc own_port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    $old rename "${name}_tied"
    set loads [llength [lsearch -all [lmap pin [$old getITerms] {$pin isInputSignal}] 1]]
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$pin getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block $name]
  $term connect $net
  return $net
}

# Join each chain from scan_in[32+k] through its flops to a buffer on scan_out[32+k]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set order [lindex $orders $chain]
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [own_port_net "scan_out\[$port\]"]
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "stitch: chain $port has [llength $order] flops"
}

# Keep the chain-end registers in a strip along the west edge, beside the spine
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_width 5.4
set strip_bottom [[[lindex [tiles] 0] getBBox] yMax]
set strip_top [[[lindex [tiles] 4] getBBox] yMin]
set region [odb::dbRegion_create $block scan_ends]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $strip_bottom [expr {[$core xMin] + round($strip_width * $dbu)}] $strip_top
set strip [odb::dbGroup_create $region scan_ends]

# Register the end of each tile chain beside its scan_out port. A tile's last
# flop can sit behind a clock gate, and its wire to the west edge took about
# 430 ps, which the 450 ps output delay of scan_out leaves no room for in func
# mode. The register gives that wire a whole cycle and adds one flop to each
# tile chain at the router's pins.
set end_master [$db findMaster SDFHx1_ASAP7_75t_R]
set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
foreach inst [tiles] {
  regexp {u_tile(\d)} [$inst getName] -> tile
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $tile + $chain}]
    set term [$block findBTerm "scan_out\[$port\]"]
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set out_net [$term getNet]

    # Remove the buffers that synthesis put between the tile pin and the port
    set net $out_net
    while {$net ne "NULL" && $net ne [$pin getNet]} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set source [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![string match BUF* [[$source getMaster] getName]]} {
        error "stitch: scan_out\[$port\] is not buffered from [$inst getName]/scan_out\[$chain\] alone"
      }
      set next [[$source findITerm A] getNet]
      if {[llength [$next getITerms]] != 2 || [llength [$next getBTerms]] != 0} {
        error "stitch: the net before [$source getName] on scan_out\[$port\] has other loads"
      }
      odb::dbInst_destroy $source
      if {$net ne $out_net} {
        odb::dbNet_destroy $net
      }
      set net $next
    }
    if {$net eq "NULL"} {
      error "stitch: [$inst getName]/scan_out\[$chain\] does not reach scan_out\[$port\]"
    }
    if {$net eq $out_net} {
      $pin disconnect
      set net [odb::dbNet_create $block "scan_end_${port}_in"]
      $pin connect $net
    }
    set end_net $net

    set flop [odb::dbInst_create $block $end_master "scan_end_$port"]
    [$flop findITerm D] connect $end_net
    [$flop findITerm SI] connect $end_net
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $out_net
    lassign [$term getFirstPinLocation] found x y
    $flop setLocation [expr {[$core xMin] + round(1.0 * $dbu)}] $y
    $flop setPlacementStatus PLACED
    $strip addInst $flop
  }
}
puts "stitch: [llength [$strip getInsts]] tile chains end on a register in the west strip"

# Move the RTL's chain-start registers into the strip beside the scan_in
# ports, and take out the buffers between each register and its tile pin.
# Each register takes its scan input from the same net as its data input, so
# that in shift mode it passes scan_in on to the tile chain.
foreach inst [tiles] {
  regexp {u_tile(\d)} [$inst getName] -> tile
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $tile + $chain}]
    set flop [dict get $start_flops $port]
    set term [$block findBTerm "scan_in\[$port\]"]
    set pin [$inst findITerm "scan_in\[$chain\]"]
    set flop_net [[$flop findITerm QN] getNet]

    # Remove the buffers that synthesis put between the register and the tile pin
    set net [$pin getNet]
    while {$net ne "NULL" && $net ne $flop_net} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set source [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![string match BUF* [[$source getMaster] getName]]} {
        error "stitch: [$inst getName]/scan_in\[$chain\] is not buffered from [$flop getName] alone"
      }
      set next [[$source findITerm A] getNet]
      if {[llength [$next getITerms]] != 2 || [llength [$next getBTerms]] != 0} {
        error "stitch: the net before [$source getName] on scan_in\[$port\] has other loads"
      }
      odb::dbInst_destroy $source
      $pin disconnect
      odb::dbNet_destroy $net
      $pin connect $next
      set net $next
    }
    if {$net eq "NULL"} {
      error "stitch: [$flop getName] does not reach [$inst getName]/scan_in\[$chain\]"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "stitch: [$flop getName] drives more than [$inst getName]/scan_in\[$chain\]"
    }

    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    lassign [$term getFirstPinLocation] found x y
    $flop setLocation [expr {[$core xMin] + round(1.0 * $dbu)}] $y
    $flop setPlacementStatus PLACED
    $strip addInst $flop
  }
}
puts "stitch: [llength [$strip getInsts]] registers at tile chain ends and starts in the west strip"

# Buffer scan_en, the reset and every other net over its limits. scan_en is
# held at 0 in func mode, and repair leaves a port under case analysis
# unbuffered unless told.
estimate_parasitics -placement
repair_design_case_ports
puts "stitch: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after buffering"

save_stage
