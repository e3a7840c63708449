# Trial, in no release: release 1.4's routing stage for the tile with the
# clock tree of trials/large_tree/cts.tcl, whose loop leaves take their
# drives from that tree's list

set ::loop_leaf_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
source $::env(FLOW_DIR)/release_1_4/port_tile/route.tcl
