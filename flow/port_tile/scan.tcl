# Scan flop swap

source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan: no scan_en port or net"
}
set enable [$enable_term getNet]

# Swap each DFFHQN for the SDFH of its drive and flavour, keeping its name.
# SI stays open until the chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# Leave no plain flop behind
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

save_stage
