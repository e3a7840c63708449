# Flat timing across both levels

source [file join [file dirname [info script]] flat_load.tcl]

# find registers that no clock reaches
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
if {[regexp {(\d+) unclocked register} $unclocked -> count] && $count > 0} {
    puts $unclocked
    fail "$count registers are not clocked in mode $mode"
}

# report the worst paths
set report $out/flat_timing_${mode}_$corner.rpt
puts "flat: writing $report"
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded
report_tns
sta::redirect_file_end

# judge setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold]
set setup_floor [expr {[info exists ::env(CHECK_SETUP_FLOOR)] ? $::env(CHECK_SETUP_FLOOR) : 0}]
set hold_floor [expr {[info exists ::env(CHECK_HOLD_FLOOR)] ? $::env(CHECK_HOLD_FLOOR) : 0}]
if {$setup < $setup_floor || $hold < $hold_floor} {
  fail [format "flat timing misses in %s at %s: setup %.1f ps against %.1f, hold %.1f ps against %.1f, see %s" \
    $mode $corner $setup $setup_floor $hold $hold_floor $report]
}
puts "PASS: flat timing in $mode at $corner"
exit 0
