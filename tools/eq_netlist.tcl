# Netlist copy for the equivalence check

source $::env(FLOW_DIR)/common/cells.tcl
read_db $::env(EQ_ODB)

# Drop the scan outputs, which the reference lacks
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(EQ_DIR)/in/net.v
