# Layout tool settings and commands of its own

# Price speed far above area at the top, and let buffering choose from every
# buffer. With the defaults, repair built the top's long tile-to-tile nets
# from chains of small buffers at about 1.1 ps/um, three times what the best
# repeaters on M6 and M7 reach, and the allocator loop and the credit levels
# missed by up to 87 ps after routing. Long late nets get the next tracks kept
# free, and up to twice the width, where that gains time.
if {$design eq "router"} {
  set_opt_config -area_per_period 20 -disable_buffer_pruning 1 -wide_late_nets 2
}

# Keep quiet the note that the tile's loop balancing would print for every
# cell that it swaps
suppress_message LPN 131

# Keep nets on a range of layers, also the nets behind buffers added later
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Repair setup on the extracted wires of a routed design, aiming a margin
# above zero where the flow's extraction reads better than sign-off's
proc repair_on_extraction {rules {margin 0}} {
  repair_routed_timing -setup_margin $margin -extract_args [list -ext_model_file $rules]
}
