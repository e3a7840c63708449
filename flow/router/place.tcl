# Placement of the top

source $::env(FLOW_DIR)/router/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
raise_long_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every switching port
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Keep each link port's buffer in the strip between its die edge and its tile
set die [$block getDieArea]
set lowest [lindex [lsort -integer [lmap inst [tiles] {[$inst getBBox] yMin}]] 0]
set highest [lindex [lsort -integer [lmap inst [tiles] {[$inst getBBox] yMax}]] end]
set margin [expr {round($core_margin * $dbu)}]
foreach {name y0 y1} [list south_strip [expr {[$die yMin] + $margin}] $lowest north_strip $highest [expr {[$die yMax] - $margin}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$die xMin] + $margin}] $y0 [expr {[$die xMax] - $margin}] $y1
  set strip($name) [odb::dbGroup_create $region $name]
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^[rt]x_[a-z]+\[(\d+)\]$} [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? "south_strip" : "north_strip"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      $strip($name) addInst $inst
      incr buffered
    }
  }
}
puts "place: $buffered port buffers kept in the strips"

# Place again around the chains, the port buffers and the scan enable tree
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Plan the buffers of every net anew, at most 80 um apart. Repaired only
# where they broke a limit, the long tile-to-tile nets kept chains of small
# buffers at about 1.1 ps/um after routing, and the credit levels and the
# allocator loop missed setup by up to 38 ps (runs router_14 and router_15).
repair_design -pre_placement -max_wire_length 80

# Legalize, then repair setup on the placed wires
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end

save_stage
