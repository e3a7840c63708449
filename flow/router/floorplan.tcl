# Router floorplan

source $::env(FLOW_DIR)/router/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Read the tile's size from its abstract
set tile_master [$db findMaster port_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tile_pitch [snap [expr {$tile_width + $channel_width}] $site_width]
puts [format "tile %.3f x %.3f um, pitch %.3f um" $tile_width $tile_height $tile_pitch]
if {$tile_pitch - $tile_width > 12.0} {
  error "floorplan: channel of [expr {$tile_pitch - $tile_width}] um is over 12 um"
}

# Size the die: a strip of port buffers, a row of tiles, the spine, a row of tiles and a strip
set south_row [snap $strip_height $row_height]
set spine_bottom [snap [expr {$south_row + $tile_height}] $row_height]
set north_row [snap [expr {$spine_bottom + $spine_height}] $row_height]
set die_height [snap [expr {$north_row + $tile_height + $strip_height}] $row_height]
set die_width [snap [expr {$west_margin + 3 * $tile_pitch + $tile_width + $east_margin}] $site_width]
set spine_top $north_row

# Grow the die where the strap pair of the last bump column or row would end
# past the core, because the power grid needs a strap of each bump's own net
# under its pad on M8 and M9
proc strap_room {size step} {
  set last [expr {$::bump_offset + floor(($size - $::bump_offset) / $::bump_pitch) * $::bump_pitch}]
  set needed [expr {$last + 3.125 + 1.6 + $::core_margin}]
  if {$size < $needed} {
    set size [expr {ceil($needed / $step) * $step}]
  }
  return $size
}
set die_width [strap_room $die_width $site_width]
set die_height [strap_room $die_height $row_height]
puts [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place tiles 0 to 3 west to east at R0 and 4 to 7 above them at MX, inner edges on the spine
foreach inst [tiles] {
  regexp {u_tile(\d)} [$inst getName] -> port
  set x [expr {$west_margin + ($port % 4) * $tile_pitch}]
  if {$port < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Cut rows under the tiles. Rows left in a channel are too short for taps, so
# they go, and the channels stay plain.
cut_rows -halo_width_x 0.54 -halo_width_y 0.27 -row_min_width 14.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Put each link port on the die edge over its tile's pin
set link_widths {valid 1 head 1 tail 1 vc 2 data 128 credit 4 ready 1}
set link_pins 0
foreach inst [tiles] {
  regexp {u_tile(\d)} [$inst getName] -> port
  set y [expr {$port < 4 ? 0.0 : $die_height}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([rt]x)_([a-z]+)(?:\[(\d+)\])?$} $pin -> side field bit]} {
      continue
    }
    set width [dict get $link_widths $field]
    set bit [expr {$port * $width + ($bit eq "" ? 0 : $bit)}]
    set name "${side}_${field}\[$bit\]"
    lassign [$iterm getAvgXY] found x
    if {!$found} {
      error "floorplan: [$inst getName]/$pin has no shape"
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $name -layer [$layer getName] -location [list [expr {double($x) / $dbu}] $y] -force_to_die_boundary
    incr link_pins
  }
}
puts "pins: $link_pins link ports over their tiles"

# Put clk at the southwest corner, on M7 for the trunk
place_pin -pin_name clk -layer M7 -location [list [expr {$west_margin / 2}] 0] -force_to_die_boundary

# Spread rst_n and the scan ports over the west edge beside the spine
set west_pins [list rst_n scan_en]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step [expr {($spine_top - $spine_bottom) / ([llength $west_pins] + 1)}]
set y $spine_bottom
foreach name $west_pins {
  set y [expr {$y + $step}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
}

# Fence the allocators and the configuration decoder at the spine centre,
# sized from their cells, in the middle of the spine's height
set area 0.0
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(vc_allocator|switch_allocator|config_decoder)[./]} [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  error "floorplan: no allocator or decoder cells found by name"
}
set fence_height [snap [expr {min($spine_height / 2, sqrt($area / $allocator_density))}] $row_height]
set fence_width [snap [expr {$area / $allocator_density / $fence_height}] $site_width]
set centre_x [expr {$die_width / 2}]
set centre_y [snap [expr {($spine_bottom + $spine_top) / 2}] $row_height]
set fence [list [expr {$centre_x - $fence_width / 2}] [expr {$centre_y - $fence_height / 2}] \
  [expr {$centre_x + $fence_width / 2}] [expr {$centre_y + $fence_height / 2}]]
set region [odb::dbRegion_create $block allocators]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region allocators]
foreach inst $members {
  $group addInst $inst
}
puts [format "fence: %d cells, %.0f um2, %.2f x %.2f um at (%.2f, %.2f)" \
  [llength $members] $area $fence_width $fence_height $centre_x $centre_y]

# Check the reach from the fence centre to the farthest tile's allocator pins
set reach 0.0
foreach inst [tiles] {
  lassign [[$inst findITerm sa_req] getAvgXY] found x y
  set distance [expr {abs(double($x) / $dbu - $centre_x) + abs(double($y) / $dbu - $centre_y)}]
  set reach [expr {max($reach, $distance)}]
}
puts [format "fence: farthest tile allocator pin %.1f um away" $reach]
if {$reach > $allocator_reach} {
  error "floorplan: allocator pins $reach um from the fence, over $allocator_reach um"
}

save_stage
