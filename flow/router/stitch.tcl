# Top scan chains and scan enable tree

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set first_chain 32

# Find the top's scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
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

# Buffer scan_en, the reset and every other net over its limits. scan_en is
# held at 0 in func mode, and repair leaves a port under case analysis
# unbuffered unless told.
estimate_parasitics -placement
repair_design -case_ports
puts "stitch: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after buffering"

save_stage
