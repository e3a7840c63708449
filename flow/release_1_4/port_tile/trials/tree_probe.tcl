# Trial, in no release: clock trees on the placed tile, read against the
# windows of the allocator loop's ends
#
# Runs on the tile's placed database (place.odb) in place of the clock tree
# stage. It builds one tree, reads the constraints behind it and reports,
# in the flow's placement estimate and before any loop balance or pad:
#   - the registers' mean clock arrival at SS and FF, midway between early
#     and late, and its range;
#   - among the 200 registers nearest the mean (ranked as the port budgets
#     pick their reference register), the range of the late arrival at SS
#     and of the early arrival at FF;
#   - for each register pin that the loop inputs reach within 60 ps of
#     setup, its setup slack at SS and hold slack at FF from those inputs,
#     and their sum, the window that a pad or a clock shift only moves
#     between the two.
# The tree is chosen by the folder's name, port_tile_tree_NAME:
#   release        release 1.4's tree (BUFx12f roots, BUFx4 to BUFx8)
#   wide           release 1.3's buffers (BUFx24 roots, BUFx12f to BUFx24)
#   wide_clusters  the same with clusters of up to 40 registers a leaf
#   large          BUFx24 roots, BUFx6f to BUFx16f (trials/large_tree/cts.tcl)
# (run record Tile, clock trees against the loop ends' windows).

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/port_tile/layers.tcl
source $::env(FLOW_DIR)/port_tile/loop.tcl
source $::env(FLOW_DIR)/release_1_4/port_tile/balance.tcl

if {![regexp {port_tile_tree_([a-z_]+)/[^/]+$} $::env(STAGE_OUTPUT) -> tree]} {
  error "tree_probe: no tree named in $::env(STAGE_OUTPUT)"
}
set small {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set large {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
switch $tree {
  release       { set options [list -root_buf BUFx12f_ASAP7_75t_L -buf_list $small] }
  wide          { set options [list -root_buf BUFx24_ASAP7_75t_L -buf_list $large] }
  wide_clusters { set options [list -root_buf BUFx24_ASAP7_75t_L -buf_list $large -sink_clustering_size 40] }
  large         { set options [list -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] }
  default       { error "tree_probe: unknown tree $tree" }
}
puts "tree_probe: tree $tree: $options"

set_wire_rc -clock -layer M5
clock_tree_bounded 20 {*}$options
estimate_parasitics -placement
read_tree_constraints

# Mean clock arrival and its range, by corner
set found [::clock_arrival::sinks clk]
foreach corner {SS FF} {
  if {![dict exists $found $corner]} {
    error "tree_probe: no clock arrivals at $corner"
  }
  set arrivals [dict values [dict get $found $corner]]
  puts [format "tree_probe: %s mean clock arrival %.1f ps, registers %.1f to %.1f ps" $corner \
    [::clock_arrival::mean [dict get $found $corner]] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The 200 registers nearest the mean, by their largest gap over the corners
set gaps {}
dict for {corner pins} $found {
  set mean [::clock_arrival::mean $pins]
  dict for {pin time} $pins {
    dict lappend gaps $pin [expr {abs($time - $mean)}]
  }
}
set ranked [lsort -real -index 0 [lmap {pin list} $gaps {list [tcl::mathfunc::max {*}$list] $pin}]]
if {[llength $ranked] < 200} {
  error "tree_probe: only [llength $ranked] registers"
}
proc early_late {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tree_probe: no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
set lates {}
set earlies {}
foreach entry [lrange $ranked 0 199] {
  lappend lates [lindex [early_late [lindex $entry 1] SS] 1]
  lappend earlies [lindex [early_late [lindex $entry 1] FF] 0]
}
puts [format "tree_probe: 200 registers nearest the mean (within %.3f ps): late at SS %.1f to %.1f ps (%.1f), early at FF %.1f to %.1f ps (%.1f)" \
  [lindex $ranked 199 0] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}] \
  [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies] \
  [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]]

# Windows of the loop ends
set ports [get_ports [lmap name $::loop_input_names {string cat $name *}]]
set ends {}
foreach path_end [find_timing_paths -from $ports -path_delay max -corner SS -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 60] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    dict set ends [get_full_name $pin] 1
  }
}
if {[dict size $ends] == 0} {
  error "tree_probe: no loop ends"
}
set rows {}
foreach name [dict keys $ends] {
  set pin [get_pins $name]
  set setup [lindex [find_timing_paths -from $ports -to $pin -path_delay max -corner SS -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -from $ports -to $pin -path_delay min -corner FF -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    error "tree_probe: no setup or hold path to $name"
  }
  set setup [get_property $setup slack]
  set hold [get_property $hold slack]
  lappend rows [list [expr {$setup + $hold}] $setup $hold $name]
}
set rows [lsort -real -index 0 $rows]
puts "tree_probe: [llength $rows] loop ends; the ten narrowest windows:"
foreach row [lrange $rows 0 9] {
  puts [format "tree_probe:   window %5.1f ps = setup %5.1f at SS + hold %5.1f at FF  %s" {*}$row]
}
report_clock_latency

save_stage
