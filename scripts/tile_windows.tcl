# Tile pin windows in the flat design

source [file join [file dirname [info script]] flat_load.tcl]

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc figure {value} {
    if {$value eq ""} { return - }
    return [format %.3f $value]
}

proc smaller {a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    return [expr {min($a, $b)}]
}

proc larger {a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    return [expr {max($a, $b)}]
}

# Pick each tile copy's reference register: the one whose midway clock
# arrival, between early and late, lies nearest the copy's mean.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    dict lappend clock_pins $tile $pin
}
set references {}
foreach tile $tiles {
    set tile_name [get_full_name $tile]
    if {![dict exists $clock_pins $tile_name]} { fail "no registers found in $tile_name" }
    set midways {}
    foreach pin [dict get $clock_pins $tile_name] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} { fail "no clock arrival at [get_full_name $pin]" }
        lappend midways [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $early $late]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $midways { lindex $entry 1 }]] / [llength $midways]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $midways { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]]]
    lassign [lindex $ranked 0] offset register midway early late
    dict set references $tile_name [list $register $late $early $mean]
    puts [format "windows: %s reference %s, %d registers, mean %.1f ps, late %.1f ps, early %.1f ps" \
        $tile_name $register [llength $midways] $mean $late $early]
}

# Measure every pin of every tile copy. The timer gives a hierarchical pin
# the arrival of its net's driver. Slack is read at the loads on the far
# side of the boundary, because the near side's own loads would mix in
# paths that never leave the tile.
set rows {}
set measured 0
foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set pins [get_pins -quiet $tile_name/*]
    if {[llength $pins] == 0} { fail "no pins found on $tile_name" }
    foreach pin $pins {
        set name [get_full_name $pin]
        set port [string range $name [string length $tile_name/] end]
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { fail "$name is connected to no net outside $tile_name" }
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} { fail "$name has [llength $drivers] drivers" }
        set driver [lindex $drivers 0]

        # find the loads across the boundary
        set crossing {}
        foreach load [sta::net_load_pins $net] {
            set inside [string match $tile_name/* [get_full_name $load]]
            if {($direction eq "input") == $inside} { lappend crossing $load }
        }

        set late ""
        set early ""
        set setup_required ""
        set hold_required ""
        set setup_slack ""
        set hold_slack ""
        foreach edge {rise fall} {
            set arrival_max [get_property $pin arrival_max_$edge]
            set arrival_min [get_property $pin arrival_min_$edge]
            if {[finite $arrival_max]} { set late [larger $late $arrival_max] }

            # An input's latest arrival is read at its loads inside the
            # tile, so that it holds the top's wire, and its earliest at the
            # driver, so both sides err towards the tile's budget
            if {$direction eq "input"} {
                foreach load $crossing {
                    set value [get_property $load arrival_max_$edge]
                    if {[finite $value]} { set late [larger $late $value] }
                }
            }
            if {[finite $arrival_min]} { set early [smaller $early $arrival_min] }
            set slack_max ""
            set slack_min ""
            foreach load $crossing {
                set value [get_property $load slack_max_$edge]
                if {[finite $value]} { set slack_max [smaller $slack_max $value] }
                set value [get_property $load slack_min_$edge]
                if {[finite $value]} { set slack_min [smaller $slack_min $value] }
            }
            set setup_slack [smaller $setup_slack $slack_max]
            set hold_slack [smaller $hold_slack $slack_min]

            # A wire does not invert, so the driver's required time through a
            # load is its own arrival plus that load's slack.
            if {[finite $arrival_max] && $slack_max ne ""} {
                set setup_required [smaller $setup_required [expr {$arrival_max + $slack_max}]]
            }
            if {[finite $arrival_min] && $slack_min ne ""} {
                set hold_required [larger $hold_required [expr {$arrival_min - $slack_min}]]
            }
        }

        # name the value of a pin that no signal reaches
        set constant -
        if {$late eq "" && $early eq "" && ![get_property $driver is_port]} {
            set value [sta::pin_sim_logic_value $driver]
            if {$value in {0 1}} { set constant $value }
        }

        lappend rows [join [list pin $tile_name $port $direction [figure $late] [figure $early] \
            [figure $setup_required] [figure $hold_required] [figure $setup_slack] [figure $hold_slack] \
            $constant [llength $crossing] [get_full_name $driver]] \t]
        incr measured
    }
    puts "windows: measured [llength $pins] pins of $tile_name"
}

# Find the worst slack at the top's own endpoints: its registers, clock
# gates and output ports.
set top_setup ""
set top_hold ""
set top_setup_pin -
set top_hold_pin -
set top_endpoints 0
set tile_names [lmap tile $tiles { get_full_name $tile }]
foreach endpoint [sta::endpoints] {
    set name [get_full_name $endpoint]
    if {[lindex [split $name /] 0] in $tile_names} continue
    incr top_endpoints
    set value [get_property $endpoint slack_max]
    if {[finite $value] && ($top_setup eq "" || $value < $top_setup)} { set top_setup $value; set top_setup_pin $name }
    set value [get_property $endpoint slack_min]
    if {[finite $value] && ($top_hold eq "" || $value < $top_hold)} { set top_hold $value; set top_hold_pin $name }
}
if {$top_endpoints == 0} { fail "no endpoints found outside the tiles" }
puts [format "windows: %d top endpoints, worst setup slack %s ps at %s, worst hold slack %s ps at %s" \
    $top_endpoints [figure $top_setup] $top_setup_pin [figure $top_hold] $top_hold_pin]

# Write the windows. The last line counts the pins, so that a cut file fails.
set table $out/tile_windows_${mode}_$corner.tsv
set stream [open $table.part w]
puts $stream [join [list mode $mode $corner] \t]
dict for {tile_name reference} $references {
    lassign $reference register late early mean
    puts $stream [join [list reference $tile_name $register [figure $late] [figure $early] [figure $mean]] \t]
}
puts $stream [join [list top $top_endpoints [figure $top_setup] $top_setup_pin [figure $top_hold] $top_hold_pin] \t]
puts $stream [join $rows \n]
puts $stream [join [list end $measured] \t]
close $stream
file rename -force $table.part $table
puts "windows: wrote $measured pins to $table"
puts "PASS: tile windows in $mode at $corner"
exit 0
