# Scan flop swap in the top's own logic

source $::env(FLOW_DIR)/router/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  error "scan: scan_en drives nothing"
}

# Swap each DFFHQN for the SDFH of its drive and flavour under the same name.
# SI stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

# Leave no plain flop behind
set plain [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

save_stage
