# Spare cells on the routed top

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

# Take the LVT XOR, since the fast corner's RVT library has no arc that the
# slow corner's XOR2xp5 matches, so the fast corner does not time it
lset spare_positions 8 XOR2xp5_ASAP7_75t_L

# Compare the tile's abstract in the database with the tile's LEF. The top
# keeps its wiring to the released pins, so a moved or missing pin stops
# the stage.
set master [$db findMaster port_tile]
set lef_boxes {}
set pin ""
set channel [open $::env(TILE_LEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    lappend lef_boxes size [list [expr {round($width * $microns)}] [expr {round($height * $microns)}]]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend lef_boxes $pin [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $microns)}}]
  }
}
close $channel
set db_boxes [list size [list [$master getWidth] [$master getHeight]]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend db_boxes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lef_boxes [lsort [lmap {key value} $lef_boxes {list $key $value}]]
set db_boxes [lsort [lmap {key value} $db_boxes {list $key $value}]]
if {$lef_boxes ne $db_boxes} {
  error "spares: the outline or pins of port_tile in $::env(TILE_LEF) differ from the routed top's"
}
puts "spares: port_tile outline and [expr {[llength $db_boxes] - 1}] pin shapes match [file tail $::env(TILE_LEF)]"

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
        error "spares: no $side path at $corner"
      }
      puts [format "spares: %s %s %s %.1f ps at %s" $label $corner [dict get {max setup min hold} $side] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

record_start
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
report_corners before

# Port groups: the clock tree stage made one for each tile ahead of the
# tree, as groups 00 to 07, with position 00 empty. The other groups follow
# them.
set port_groups 8
for {set group 0} {$group < $port_groups} {incr group} {
  if {[$block findInst [format "spare_g%02d_00" $group]] ne "NULL"} {
    error [format "spares: port group %02d has a register" $group]
  }
  foreach position {01 15} {
    if {[$block findInst [format "spare_g%02d_%s" $group $position]] eq "NULL"} {
      error [format "spares: port group %02d has no cell at position %s" $group $position]
    }
  }
}
set hold_positions [concat $spare_positions [lrepeat 6 HB1xp67_ASAP7_75t_R]]
set places {}

# Hold groups by the chain starts and the port counters, where release
# 1.1's hold cells went. The counters run on gated clocks, and the nearest
# ungated leaf lies 30 to 60 um from them, so their groups hold no register.
foreach {patterns positions} [list \
  {scan_start\\[[0-9]\\]* scan_start\\[10\\]*} $hold_positions \
  {scan_start\\[1[1-9]\\]* scan_start\\[2[01]\\]*} $hold_positions \
  {scan_start\\[2[2-9]\\]* scan_start\\[3[01]\\]*} $hold_positions \
  {u_port_counters.g_port\\[[0-2]\\]*} [lreplace $hold_positions 0 0 none] \
  {u_port_counters.g_port\\[[3-5]\\]*} [lreplace $hold_positions 0 0 none] \
  {u_port_counters.g_port\\[[67]\\]*} [lreplace $hold_positions 0 0 none]] {
  set anchors [matching_cells $patterns]
  puts "spares: hold group by [llength $anchors] cells of $patterns"
  lappend places $positions [middle_of $anchors]
}

# Logic groups by the allocators and the configuration decoder, each
# module's registers split by place
foreach {module count} {u_config_decoder 4 u_switch_allocator 5 u_vc_allocator 5} {
  set registers [lmap inst [matching_cells [list $module.*]] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  puts "spares: $count logic groups by [llength $registers] registers of $module"
  foreach place [cluster_middles $registers $count] {
    lappend places $spare_positions $place
  }
}

# Count the spares' area against the top's own cells
set spare_um2 0.0
foreach {masters place} $places {
  set spare_um2 [expr {$spare_um2 + [masters_area $masters]}]
}
set own_um2 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && [$cell getName] ni $fill_cells} {
    set own_um2 [expr {$own_um2 + double([$cell getWidth]) * [$cell getHeight] / $microns / $microns}]
  }
}
puts [format "spares: %d groups, %.2f um2, %.2f%% of the top's own %.1f um2" [expr {[llength $places] / 2}] \
  $spare_um2 [expr {100.0 * $spare_um2 / $own_um2}] $own_um2]

remove_fill
global_route -start_incremental
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set groups {}
set spares {}
set group $port_groups
foreach {masters place} $places {
  set cells [make_group $group $masters $place]
  dict set groups $group $cells
  lappend spares {*}$cells
  incr group
}
foreach cell $spares {
  $cell setPlacementStatus NONE
}
row_spans
foreach {group cells} $groups {
  place_in_rows $cells [lindex $places [expr {2 * ($group - $port_groups) + 1}]]
}
check_placement -verbose
report_groups $groups

# Keep the channels between tiles free of spares
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach inst $spares {
  set box [$inst getBBox]
  foreach left $tiles {
    foreach right $tiles {
      if {[$right xMin] > [$left xMax] && [$right yMin] == [$left yMin]
          && [$box xMax] > [$left xMax] && [$box xMin] < [$right xMin]
          && [$box yMax] > [$left yMin] && [$box yMin] < [$left yMax]} {
        error "spares: [$inst getName] lies in the channel between two tiles"
      }
    }
  }
}

# Tie the inputs and clock the registers
dict for {group cells} $groups {
  connect_group $group $cells $registers
}

# Route the tie nets and the clock leaves that took a spare
puts "spares: [dict size $touched] nets to route"
reroute [dict keys $touched] M2 M7
extract_for_timing $rules
report_corners after
report_tns -digits 1

count_changes
# Write the checkpoint
set stem $::env(STAGE_OUTPUT)
write_db $stem.odb
write_def $stem.def
puts "checkpoint: $stem.odb $stem.def"
