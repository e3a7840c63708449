# Tile floors under the registers nearest the mean clock arrival

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "missing $path" }
    return $path
}

proc need_number {name value} {
    if {![string is double -strict $value]} { fail "$name is not a number: $value" }
    return $value
}

# Setup counts at SS and hold at FF, in ps
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER SS]
set checks {SS setup FF hold}
if {![dict exists $checks $corner]} { fail "no floor is set at corner $corner" }
set check [dict get $checks $corner]
set path_delay [dict get {setup max hold min} $check]
set floors [list setup [setting REFERENCE_SETUP_FLOOR 5.0] hold [setting REFERENCE_HOLD_FLOOR 2.8]]
set floor [need_number "the $check floor" [dict get $floors $check]]
set count [setting REFERENCE_COUNT 200]
if {![string is integer -strict $count] || $count < 1} { fail "REFERENCE_COUNT is not a positive count: $count" }
set clock_name [setting REFERENCE_CLOCK clk]
set out [setting CHECK_OUT build/checks]
file mkdir $out/liberty

set netlist [need_file [setting TILE_NETLIST build/signoff/port_tile/layout/final.v]]
set spef [need_file [setting TILE_SPEF [setting TILE_SPEF_DIR build/signoff/port_tile/parasitics]/$corner.spef]]
set sdc [need_file [setting TILE_SDC constraints/port_tile.sdc]]
set helper [file normalize [need_file [setting REFERENCE_HELPER /opt/signoff/sdc.tcl]]]
set signoff_timing [setting REFERENCE_SIGNOFF_TIMING build/signoff/port_tile/timing]
if {$signoff_timing ne "none"} {
    set signoff_report [need_file $signoff_timing/$mode/$corner/$check.rpt]
}

# Read the kit's cells at this corner, the first release of each library as
# the flow takes it
set lib_dir [setting CHECK_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} { fail "no $group $flavour Liberty file for $corner in $lib_dir" }
        lappend libs [lindex $found 0]
    }
}
puts "references: reading [llength $libs] Liberty files at $corner"
sta::redirect_string_begin
foreach lib $libs {
    # Drop the condition on the clock gates' falling arc in a copy, because with SE or ENA
    # held at 1 the timer would pass no rising edge and leave the gated registers unclocked.
    if {[string match *_SEQ_* $lib]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set lib $out/liberty/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}
sta::redirect_string_end

# link the tile
puts "references: reading $netlist"
read_verilog $netlist
link_design port_tile

proc read_parasitics {file} {
    set stream [open $file]
    set divider ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [regexp {^\*(PORTS|NAME_MAP|D_NET)} $line]} break
    }
    close $stream
    if {$divider eq ""} { fail "no *DIVIDER in the header of $file" }
    puts "references: reading $file"
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $spef

# constrain as in sign-off
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1

proc constrain {} {
    puts "references: reading $::sdc in mode $::mode"
    uplevel #0 [list source $::sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again, because once the constraints have asked for a
    # clock arrival the timer keeps its reduced wire models until then.
    read_parasitics $::spef
}
constrain

# count nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^  (\S+)$} $line]} { incr unannotated }
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    # A driver whose output reaches no load, such as a spare cell's, has nothing to annotate.
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr unannotated }
}
if {![regexp {Found \d+ unannotated} $annotation]} { fail "cannot read the parasitic annotation report" }
if {$unannotated > 0} {
    puts $annotation
    fail "$unannotated drivers or loads of $netlist have no parasitics in $spef"
}

# name the register that sign-off takes
set words [at_mean_arrival $clock_name]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} { fail "the constraints' helper named no reference register for $clock_name: $words" }
set signoff_pin [get_full_name [lindex $words [expr {$at + 1}]]]
puts "references: sign-off counts the port budgets from $signoff_pin"

# rank every register by its midway clock arrival
set side [dict get {max late min early} $path_delay]
set rows {}
set sum 0.0
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set midway [expr {($early + $late) / 2.0}]
    set sum [expr {$sum + $midway}]
    lappend rows [list [get_full_name $pin] $early $late $midway]
}
if {[llength $rows] < $count} { fail "[llength $rows] registers in $netlist, fewer than the $count to check" }
set mean [expr {$sum / [llength $rows]}]
set helper_mean [need_number "the helper's mean clock arrival" [mean_clock_arrival $clock_name]]
puts [format "references: %d registers, mean clock arrival %.4f ps (the helper's %.4f ps)" [llength $rows] $mean $helper_mean]
if {abs($mean - $helper_mean) > 0.001} { fail "the mean over the registers differs from the helper's" }
set ranked [lsort -real -index 0 [lmap row $rows { list [expr {abs([lindex $row 3] - $mean)}] {*}$row }]]
set candidates [lrange $ranked 0 [expr {$count - 1}]]
if {[lindex $candidates 0 1] ne $signoff_pin} {
    fail "the register nearest the mean, [lindex $candidates 0 1], is not the one that sign-off takes"
}
puts [format "references: the %d registers nearest the mean lie within %.4f ps of it" $count [lindex $candidates end 0]]

# find the worst path of each group under sign-off's register
proc worst_paths {from} {
    set worst [dict create port {} register {}]
    foreach end [find_timing_paths -from $from -path_delay $::path_delay -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set endpoint [get_property $end endpoint]
        set kind [expr {[get_property $endpoint is_port] ? "port" : "register"}]
        set held [dict get $worst $kind]
        if {$held eq "" || $slack < [lindex $held 0]} {
            dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
        }
    }
    return $worst
}
puts "references: timing $check paths by their start and end"
set from_inputs [worst_paths [all_inputs -no_clocks]]
set from_registers [worst_paths [all_registers -clock_pins]]
set groups [dict create \
    input [dict get $from_inputs register] \
    output [dict get $from_registers port] \
    inside [dict get $from_registers register] \
    through [dict get $from_inputs port]]
set worst_slack [sta::worst_slack -$path_delay]
set found {}
dict for {group path} $groups {
    if {$path eq ""} {
        puts "references:   $group paths: none"
        continue
    }
    puts [format "references:   %s paths: worst %+.3f ps, %s to %s" $group {*}$path]
    lappend found [lindex $path 0]
}
if {[llength $found] == 0} { fail "no $check paths in $netlist" }
if {abs([tcl::mathfunc::min {*}$found] - $worst_slack) > 0.001} {
    fail [format "the groups' worst %s slack %.3f ps is not the design's %.3f ps" $check [tcl::mathfunc::min {*}$found] $worst_slack]
}

# shift the port paths by each register's arrival against sign-off's
# The timer counts a port delay from the reference's late arrival in setup
# and its early arrival in hold, at launch and at capture alike.
set launch_sign [dict get {setup -1 hold 1} $check]
set base [lindex $candidates 0 [dict get {early 2 late 3} $side]]
proc shifted {shift} {
    set slacks {}
    dict for {group path} $::groups {
        if {$path eq ""} {
            dict set slacks $group ""
            continue
        }
        set slack [lindex $path 0]
        if {$group eq "input"} { set slack [expr {$slack + $::launch_sign * $shift}] }
        if {$group eq "output"} { set slack [expr {$slack - $::launch_sign * $shift}] }
        dict set slacks $group $slack
    }
    return $slacks
}

# judge each register
set table $out/tile_references_${mode}_$corner.tsv
set stream [open $table w]
puts $stream [join {rank register early_ps late_ps midway_ps from_mean_ps shift_ps input_ps output_ps inside_ps through_ps worst_ps floor} \t]
set passing 0
set results {}
set rank 0
foreach candidate $candidates {
    lassign $candidate gap pin early late midway
    incr rank
    set shift [expr {[dict get [list early $early late $late] $side] - $base}]
    set slacks [shifted $shift]
    set worst ""
    set worst_group ""
    dict for {group slack} $slacks {
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set worst_group $group
        }
    }
    set met [expr {$worst >= $floor}]
    incr passing $met
    lappend results [list $rank $pin $shift $worst $worst_group]
    set cells [lmap value [dict values $slacks] { if {$value eq ""} { string cat - } else { format %.3f $value } }]
    puts $stream [join [list $rank $pin [format %.3f $early] [format %.3f $late] [format %.4f $midway] [format %.4f $gap] \
        [format %.3f $shift] {*}$cells [format %.3f $worst] [expr {$met ? "met" : "missed"}]] \t]
}
close $stream
puts "references: wrote $table"

# time again under registers forced as the reference
# The retimed register replaces the helper's pick each time the constraints
# have read the helper, so the constraints themselves are read unchanged.
set tolerance 0.05
set by_arrival [lsort -real -index 2 $results]
set retimed [lsort -unique -integer [list 1 [lindex $by_arrival 0 0] [lindex $by_arrival end 0]]]
proc keep_forced_reference {command args} {
    if {[file normalize [lindex $command end]] eq $::helper} {
        proc ::at_mean_arrival {clock args} { list -clock $clock -reference_pin [get_pins $::forced_reference] }
    }
}
trace add execution source leave keep_forced_reference
foreach rank $retimed {
    lassign [lindex $results [expr {$rank - 1}]] rank pin shift expected
    set ::forced_reference $pin
    puts "references: timing again from $pin (rank $rank)"
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    constrain
    set retimed_slack [sta::worst_slack -$path_delay]
    puts [format "references:   %s slack %+.3f ps, shifted %+.3f ps" $check $retimed_slack $expected]
    if {abs($retimed_slack - $expected) > $tolerance} {
        fail [format "retimed %s slack under %s is %.3f ps, %.3f ps from the shifted figure" $check $pin $retimed_slack \
            [expr {$retimed_slack - $expected}]]
    }
}
trace remove execution source leave keep_forced_reference

# compare with sign-off's own report
set signoff_worst [lindex $results 0 3]
if {$signoff_timing eq "none"} {
    puts "references: not compared with a sign-off report"
} else {
    set stream [open $signoff_report]
    set slacks {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} { lappend slacks [expr {$slack * 1000.0}] }
    }
    close $stream
    if {[llength $slacks] == 0} { fail "no slack line in $signoff_report" }
    set reported [tcl::mathfunc::min {*}$slacks]
    puts [format "references: sign-off's %s reports %+.1f ps, this check %+.3f ps under the same register" $check $reported $signoff_worst]
    if {abs($reported - $signoff_worst) > 0.1} { fail "the worst $check slack differs from $signoff_report by over 0.1 ps" }
}

# sum up
set worst_result [lindex [lsort -real -index 3 $results] 0]
lassign $worst_result rank pin shift worst group
lassign [dict get $groups $group] - start end
puts [format "FIGURE tile_reference_%s_%s_%s_ps %.2f passing %d/%d, worst under %s (rank %d), path %s to %s" \
    $check $mode $corner $worst $passing $count $pin $rank $start $end]
if {$passing < $count} {
    fail [format "tile %s floor of %.1f ps missed under %d of %d registers nearest the mean in %s at %s, worst %+.2f ps under %s" \
        $check $floor [expr {$count - $passing}] $count $mode $corner $worst $pin]
}
puts [format "PASS: tile %s floor of %.1f ps met under all %d registers nearest the mean in %s at %s" $check $floor $count $mode $corner]
exit 0
