# Trial, in no release: release 1.4's tile with a clock tree of BUFx6f to
# BUFx16f buffers and BUFx24 roots, whose registers in the placement
# estimate reach the tile 10 ps sooner than release 1.4's and whose
# registers nearest the mean spread about half as far (run record Tile,
# clock trees against the loop ends' windows). The loop leaves take their
# drives from the same list. Otherwise as flow/release_1_4/port_tile/cts.tcl.
# Built with the other two stages of this folder by
#   make port_tile-finish TILE_1_4_CTS_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/cts.tcl \
#     TILE_1_4_ROUTE_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/route.tcl \
#     TILE_1_4_ECO_SCRIPT=flow/release_1_4/port_tile/trials/large_tree/eco.tcl
# in a build folder of its own.

set ::loop_leaf_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl

# Build the tree on M4 to M6 with LVT buffers of BUFx6f to BUFx16f and
# BUFx24 roots, skew bounded as in release 1.4's stage.
set_wire_rc -clock -layer M5
clock_tree_bounded 20 -root_buf BUFx24_ASAP7_75t_L -buf_list $::loop_leaf_sizes

# Read the constraints again behind the tree, once its wires are estimated
estimate_parasitics -placement
read_tree_constraints

# Bring the loop registers' leaves to the mean clock arrival
balance_loop_leaves

# Take the registers of the configuration and event outputs to LVT where
# the port has under 20 ps of setup. Their budget counts from the mean
# clock arrival, which the gated FIFO registers set about 40 ps before the
# free leaves that clock these, and repair never picks a scan flop itself.
source $::env(FLOW_DIR)/release_1_4/common/downsize.tcl
set block [ord::get_db_block]
set late_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cfg_rdata|cfg_cmd_data|event_)} [$bterm getName]] && [$bterm getNet] ne "NULL"
      && [get_property [get_ports [$bterm getName]] slack_max] < 20.0} {
    lappend late_ports [$bterm getNet]
  }
}
set swapped 0
foreach name [cone_cells $late_ports back] {
  set inst [$block findInst $name]
  if {[regexp {^(SDFH.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
}
puts "cts: [llength $late_ports] configuration and event outputs under 20 ps, $swapped registers to LVT"

# Repair setup behind the tree, with the loop cells back in SLVT, then pad
# the registers' hold with delay cells, repair what is left and balance the
# loop inputs
repair_outside_loop -setup
loop_to_slvt
pad_holds 5 20
detailed_placement
estimate_parasitics -placement
repair_outside_loop -hold
balance_loop_paths 4
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
