# Router power grid from the bumps

source $::env(FLOW_DIR)/router/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies of the cells and the tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, then M5 and M6 straps under the top's own cells, then
# M7 over everything, which lands on the tiles' M6 straps. M8 and M9 run in
# pairs, one VDD and one VSS strap every 12.5 um, so that each bump's pad
# covers a strap of its own net on both layers.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps stand every 5.4 um, as in the tile: at 10.8 um the rails between
# them set most of the top's drop in the spine.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
set pair_offset [expr {fmod($bump_offset - 3.125 - $core_margin, 12.5)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $pair_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $pair_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default, which
# breaks the deck's via spacing on ASAP7.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each tile's M6 straps from the M7 straps above
define_pdn_grid -macro -name tiles -instances [lmap inst [tiles] {$inst getName}] -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# Check that each grid is whole. The bumps feed it, so it has no pins.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Write the bumps as feed points, on the M9 straps of their own net under each pad
proc m9_straps {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  return $straps
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set sources [dict create VDD {} VSS {}]
set bumps {}
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set middle [expr {($x0 + $x1) / 2}]
      if {abs($middle - $x) > $pad_half} {
        continue
      }
      foreach offset [list [expr {-$pad_half}] 0 $pad_half] {
        set point_y [expr {$y + $offset}]
        if {$point_y > $y0 && $point_y < $y1} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $point_y]
          incr points
        }
      }
    }
    if {$points == 0} {
      error "pdn: no $net strap on M9 under the bump at ($x, $y)"
    }
    lappend bumps [list $column $row $x $y $net $points]
  }
}
set stream [open $::env(ROUTER_OUT)/power_sources.toml w]
puts $stream "# Bumps of the router as feed points on M9, written by the power grid stage"
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $stream
set stream [open $::env(ROUTER_OUT)/bumps.csv w]
puts $stream "column,row,x_um,y_um,net,feed_points"
foreach bump $bumps {
  puts $stream [join $bump ,]
}
close $stream
puts "pdn: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage
