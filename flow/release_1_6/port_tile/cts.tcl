# Clock tree

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl
source $::env(FLOW_DIR)/release_1_6/port_tile/chains.tcl

# Trials set other tree options, or keep the first stitch
if {![info exists tree_options]} {
  set tree_options {}
}
if {![info exists stitch_leaves]} {
  set stitch_leaves 1
}

# Build the tree on M4 to M6 with LVT buffers. Skew is bounded so that the
# builder does not spend it on timing, since the top balances the tile clock
# pins to 30 ps and counts on flat registers within the specification's skew.
# Buffers stop at BUFx8, and the root of each branch, behind the clock port
# and behind every clock gate, is a BUFx12f. With BUFx24 roots and BUFx12f
# to BUFx24 inner levels the tree took a quarter more power for no gain in
# insertion or skew.
set_wire_rc -clock -layer M5
clock_tree_bounded 20 -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {*}$tree_options

# Read the constraints again behind the tree, once its wires are estimated
estimate_parasitics -placement
read_tree_constraints

# Stitch the chains again, leaf by leaf. The first stitch follows the
# rows, so most links join flops on two leaves and carry the skew and
# derates between them. About one in ten of those comes under 5 ps of
# hold at FF and takes delay cells, and no link within a leaf does. Walked
# leaf by leaf, the chains keep about one link between leaves for each
# leaf, for about 2.7 times the wire of the first stitch.
report_chain_links "first stitch" 5.0
if {$stitch_leaves} {
  stitch_by_leaf 4
  detailed_placement
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  report_chain_links "stitched by leaf" 5.0
}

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
