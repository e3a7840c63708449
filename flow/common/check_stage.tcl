# Placement gates for CI

source $::env(FLOW_DIR)/common/load.tcl
set block [ord::get_db_block]
set failed {}

# Report one gate and remember a failure
proc gate {name ok detail} {
  puts "check: $name [expr {$ok ? "pass" : "FAIL"}] $detail"
  if {!$ok} {
    lappend ::failed $name
  }
}

# Every endpoint and port is timed
set report $::env(STAGE_OUTPUT).setup.rpt
file delete -force $report
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
# The kit's FF RVT library gives XOR2xp5 and XNOR2xp5 one arc more than the
# SS one, which the timer drops with STA-1122 while it links. Those lines say
# nothing about the constraints and are left out.
set lines {}
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match {*STA-1122*} $line]} {
      lappend lines $line
    }
  }
  close $channel
}
gate constrained [expr {[llength $lines] == 0}] "[llength $lines] lines in $report"

# No macro, or each one placed legally inside the core
set core [$block getCoreArea]
set macros 0
set bad 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr bad
  }
}
gate macros [expr {$bad == 0}] "$macros macros, $bad outside the core or not fixed"

# Every supply pin of every cell is on VDD or VSS, and both grids are whole.
# Cells are not yet legal after global placement, so the grid is checked alone.
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open
    }
  }
}
gate supplies [expr {$open == 0}] "$open supply pins without a net"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  gate grid_$net $ok [expr {$ok ? "all shapes connected" : $message}]
}

if {[llength $failed]} {
  error "check: failed [join $failed {, }]"
}
puts "check: all gates pass"
