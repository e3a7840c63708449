# Router sizes and layers

# Floorplan
set spine_height 64.8
set channel_width 2.16
set strip_height 5.4
# The west margin keeps rows of at least 14 um beside the tiles at every
# height. The legalizer and sign-off's placement check index rows by height
# and stopped with a range error when the tile rows had no row at all.
set west_margin 16.2
set east_margin 5.4
set core_margin 0.54
set tap_distance 25.0
set allocator_density 0.55
# The revised tile puts the farthest allocator pins about 215 um from the
# fence centre. The loop's spare of 45 ps covers about 40 um more wire each
# way at 0.55 ps/um than the 190 um first planned.
set allocator_reach 230.0
if {[info exists ::env(ROUTER_SPINE_HEIGHT)]} {
  set spine_height $::env(ROUTER_SPINE_HEIGHT)
}

# Signals stay on M2 to M7, the trunk and H-tree on M6 and M7. M8 and M9 carry
# only the supplies.
set signal_layers M2-M7
set clock_layers M5-M7
set place_density 0.45

# Setup margin of the routing stage's repairs. Sign-off read the credit
# levels between tiles 6 ps worse than the flow's own extraction, and they
# missed by 4.7 ps with no margin (run router_17).
set route_setup_margin 15

# Clock tree
set trunk_step 100.0
set trunk_buffer BUFx16f_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Insertion delay inside the tile, from the tile's routed clock tree, that the
# top's own registers are delayed by to meet the tile's registers
set tile_insertion 210.0

# Power grid from the bumps
set bump_pitch 50.0
set bump_offset 25.0
set pad_half 8.0
