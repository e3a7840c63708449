# Scan chains and scan enable tree

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# Find the scan flops with their places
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

# Cut the tile into four columns of equal flop count, west to east, and walk
# each column in bands of four rows, turning at each end, so chain wires stay short
set band_height [expr {[[$db findMaster $tap_cell] getHeight] * 4}]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column {}
  foreach flop [lrange $by_x $first $last] {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend column [list $inst $band $key]
  }
  set column [lsort -integer -index 2 $column]
  lappend orders [lmap flop [lsort -integer -index 1 $column] {lindex $flop 0}]
}

# Return the net on a port, making one where the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Return the net on an output pin, making one where the pin has none
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Give a port a net of its own, dropping what drove it before. The RTL ties
# scan_out low, and the tie cells go once they drive nothing.
proc own_port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    if {[$old getName] eq $name} {
      $old rename "${name}_old"
    }
    set loads 0
    foreach pin [$old getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        set inst [$pin getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block $name]
  $term connect $net
  return $net
}

# Join each chain from scan_in[k] through its flops to a buffer on scan_out[k]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [own_port_net "scan_out\[$chain\]"]
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "stitch: chain $chain has [llength $order] flops"
}

# Buffer scan_en and every other net over its limits
estimate_parasitics -placement
repair_design
set enable [[$block findBTerm scan_en] getNet]
puts "stitch: scan_en drives [llength [$enable getITerms]] pins after buffering"

save_stage
