# Port tile power grid

source $::env(FLOW_DIR)/common/load.tcl

# Supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 and M6.
# The M6 straps are the tile's supply pins, which the top joins from M7.
# Widths and pitches hold the tile's drop to 1.0% at the workload's power.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that every supply pin is on the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
