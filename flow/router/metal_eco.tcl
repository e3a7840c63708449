# Metal-only change on the routed top: the configuration response kept across a dip

source $::env(FLOW_DIR)/common/cells.tcl
source $::env(FLOW_DIR)/router/settings.tcl

# Read both corners, each with the tile's view of that corner
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_LIB_DIR)/port_tile_$corner.lib
}
read_db $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/common/spares.tcl

# Constraints behind the built tree
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_dont_use $dont_use_cells
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
}
if {[info exists ::env(LAYOUT_PROCS)] && $::env(LAYOUT_PROCS) ne ""} {
  source $::env(LAYOUT_PROCS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_corners {label} {
  foreach corner {SS FF} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
      if {$path eq ""} {
        error "metal_eco: no $side path at $corner"
      }
      puts [format "metal_eco: %s %s %s %.1f ps at %s" $label $corner [dict get {max setup min hold} $side] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

record_start
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
report_corners before

# Spares that the change uses, one row each: the spare, its master, its
# function, its pins and the start pins that move onto its output. A pin's
# net is a new net by name, net:NAME for a start net, port:NAME for a port's
# net, or pin:INSTANCE:PIN for the net on a start cell's pin.
set map_file $::env(FLOW_DIR)/router/metal_eco_spares.tsv
set channel [open $map_file]
gets $channel header
set rows {}
while {[gets $channel line] >= 0} {
  if {$line ne ""} {
    lappend rows [split $line \t]
  }
}
close $channel
puts "metal_eco: [llength $rows] spares in [file tail $map_file]"

proc start_net {ref} {
  lassign [split $ref :] kind name
  switch -- $kind {
    net {
      set net [$::block findNet $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    pin {
      set pin [lindex [split $ref :] end]
      set name [join [lrange [split $ref :] 1 end-1] :]
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "metal_eco: no pin $pin on $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    default {
      error "metal_eco: unknown reference $ref"
    }
  }
  if {$net eq "NULL"} {
    error "metal_eco: $ref has no net"
  }
  return $net
}

# Check that every spare is as release 1.2 left it: on its group's tie,
# outputs open
set plan {}
set renames {}
foreach row $rows {
  lassign $row name master function pins loads rename
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal_eco: $name is not a placed $master"
  }
  regexp {^spare_g(\d+)_} $name -> group
  set tie "spare_g${group}_tie"
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [[$term getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL"} {
      error "metal_eco: $name output [[$term getMTerm] getName] is already on [$net getName]"
    }
    if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      error "metal_eco: $name input [[$term getMTerm] getName] is not on $tie"
    }
  }
  set resolved {}
  foreach item [split $pins " "] {
    lassign [split $item =] pin ref
    if {[string first : $ref] >= 0} {
      lappend resolved $pin [start_net $ref]
    } else {
      lappend resolved $pin $ref
    }
  }
  lappend plan $inst $resolved $loads
  if {$rename ne "-"} {
    dict set renames $inst $rename
  }
}

# Wire the spares
global_route -start_incremental
set touched {}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
foreach {inst resolved loads} $plan {
  $inst setDoNotTouch 0
  foreach {pin net} $resolved {
    if {![string match *_dbNet $net]} {
      set net [net_named $net]
    }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      dict set touched [[$term getNet] getName] 1
      $term disconnect
    }
    $term connect $net
    dict set touched [$net getName] 1
  }
}

# Move the start pins onto the new nets
foreach {inst resolved loads} $plan {
  if {$loads eq "-"} {
    continue
  }
  set output [lindex [lmap {pin net} $resolved {expr {[[$inst findITerm $pin] isOutputSignal] ? $net : [continue]}}] 0]
  set output [expr {[string match *_dbNet $output] ? $output : [$block findNet $output]}]
  foreach load [split $loads ,] {
    set slash [string last / $load]
    set cell [$block findInst [string range $load 0 [expr {$slash - 1}]]]
    set pin [string range $load [expr {$slash + 1}] end]
    if {$cell eq "NULL" || [$cell findITerm $pin] eq "NULL"} {
      error "metal_eco: no start pin $load"
    }
    set term [$cell findITerm $pin]
    dict set touched [[$term getNet] getName] 1
    $term disconnect
    $term connect $output
    puts "metal_eco: [$cell getName]/$pin moves onto [$output getName]"
  }
}

# Stitch each used spare register into the nearest chain, ahead of the
# chain register nearest to it, with that register's scan enable
set chain_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_g* $name]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && ![string match spare_g* [$enable getName]]} {
      lappend chain_registers $inst
    }
  }
}
set stitched {}
foreach {inst resolved loads} $plan {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set best ""
  foreach register $chain_registers {
    set gap [distance $inst $register]
    if {$best eq "" || $gap < $best_gap} {
      set best $register
      set best_gap $gap
    }
  }
  set scan_in [[$best findITerm SI] getNet]
  set enable [[$best findITerm SE] getNet]
  foreach {pin net} [list SI $scan_in SE $enable] {
    set term [$inst findITerm $pin]
    dict set touched [[$term getNet] getName] 1
    $term disconnect
    $term connect $net
  }
  set output [[$inst findITerm QN] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  dict set touched [$scan_in getName] 1
  dict set touched [$enable getName] 1
  dict set touched [$output getName] 1
  lappend stitched $inst $best
  puts [format "metal_eco: %s stitched ahead of %s, %.1f um away, scan enable %s" [$inst getName] [$best getName] \
    [expr {double($best_gap) / $microns}] [$enable getName]]
}

foreach {inst resolved loads} $plan {
  $inst setDoNotTouch 1
}

# Route the touched nets again
puts "metal_eco: [dict size $touched] nets to route"
reroute [dict keys $touched] M2 M7
extract_for_timing $rules
report_corners after
report_tns -digits 1

# Time the new chain links in shift mode at the fast corner
set_case_analysis 1 [get_ports scan_en]
foreach {inst register} $stitched {
  set pin [get_pins [string map {[ \\[ ] \\]} [$register getName]]/SI]
  set path [lindex [find_timing_paths -path_delay min -corner FF -to $pin] 0]
  set slack [get_property $path slack]
  puts [format "metal_eco: shift hold %.1f ps into %s/SI from %s" $slack [$register getName] [$inst getName]]
  if {$slack < 0} {
    error "metal_eco: the chain link into [$register getName] misses hold in shift mode"
  }
}
set_case_analysis 0 [get_ports scan_en]

# A metal-only change adds, removes, moves and resizes no cell
count_changes
set listing [open $::env(STAGE_OUTPUT).changes]
set changes [read $listing]
close $listing
if {[regexp -line {^(added|removed|resized|moved) } $changes]} {
  error "metal_eco: cells changed, see $::env(STAGE_OUTPUT).changes"
}

# Give each used spare register the name of the RTL register that it
# holds, with the spare's name at its end, so that the equivalence checks
# pair it with the RTL. Its brackets are escaped as in the names that
# synthesis wrote, or the parasitics reader takes them for a bus index.
dict for {inst name} $renames {
  puts "metal_eco: [$inst getName] holds $name"
  $inst rename [string map {[ \\[ ] \\]} $name]
}

# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
