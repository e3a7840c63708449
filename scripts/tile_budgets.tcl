# Tile port budgets against the windows that the top gives them

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set sdc [setting TILE_SDC constraints/port_tile.sdc]
set out [setting CHECK_OUT build/checks]
set modes [setting BUDGET_MODES {func shift}]
set setup_corner [setting BUDGET_SETUP_CORNER SS]
set hold_corner [setting BUDGET_HOLD_CORNER FF]
set setup_guard [setting SETUP_GUARD 10]
set hold_guard [setting HOLD_GUARD 5]
foreach value [list $setup_guard $hold_guard] {
    if {![string is double -strict $value]} { fail "guard $value is not a number" }
}
if {![file readable $sdc]} { fail "missing $sdc" }

# Stubs for the commands of the tile's constraints. Port lists become
# tokens, and every delay is kept in the order that the file sets it.
namespace eval budget {
    variable objects {}
    variable delays {}
    variable clocks {}
    variable count 0

    proc token {kind patterns} {
        variable objects
        variable count
        set name @[incr count]
        dict set objects $name [list $kind $patterns]
        return $name
    }

    proc get_ports {args} {
        if {[llength $args] == 0 || [string match -* [lindex $args 0]]} { error "get_ports $args: only plain patterns are read" }
        return [token ports [concat {*}$args]]
    }

    proc get_clocks {args} { return [token clocks $args] }
    proc all_inputs {args} { return [token inputs *] }
    proc all_outputs {args} { return [token outputs *] }
    proc ignore {args} {}

    # The tile's own uncertainty is part of what its sign-off guarantees at
    # an output, so it is read with the budgets
    proc uncertainty {args} {
        variable uncertainties
        set sides {setup hold}
        set value ""
        while {[llength $args]} {
            set args [lassign $args word]
            switch -- $word {
                -setup { set sides setup }
                -hold { set sides hold }
                default {
                    if {$value eq "" && [string is double -strict $word]} { set value $word }
                }
            }
        }
        if {$value eq ""} { error "set_clock_uncertainty: no value" }
        foreach side $sides { dict set uncertainties $side $value }
    }

    proc create_clock {args} {
        variable clocks
        set period ""
        set name ""
        set ports {}
        while {[llength $args]} {
            set args [lassign $args word]
            switch -- $word {
                -name { set args [lassign $args name] }
                -period { set args [lassign $args period] }
                -waveform { set args [lassign $args waveform] }
                default { lappend ports $word }
            }
        }
        if {![string is double -strict $period]} { error "create_clock: no period" }
        dict set clocks [expr {$name eq "" ? [lindex $ports 0] : $name}] [list $period $ports]
    }

    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} { error "source $file: only the sign-off helper may be sourced" }
    }

    # The helper's words before the clock tree, so that the budgets stand alone
    proc at_mean_arrival {clock} { return [list -clock $clock] }

    proc delay {kind args} {
        variable delays
        set sides {}
        set clock ""
        set words {}
        while {[llength $args]} {
            set args [lassign $args word]
            switch -- $word {
                -clock { set args [lassign $args clock] }
                -reference_pin { set args [lassign $args reference] }
                -max { lappend sides max }
                -min { lappend sides min }
                default {
                    if {[string match -* $word] && ![string is double -strict $word]} {
                        error "$kind: option $word is not read by the budget check"
                    }
                    lappend words $word
                }
            }
        }
        if {[llength $words] != 2} { error "$kind [concat $words]: expected a delay and one port list" }
        lassign $words value ports
        if {![string is double -strict $value]} { error "$kind: delay $value is not a number" }
        if {[llength $sides] == 0} { set sides {max min} }
        lappend delays [list $kind $sides $value $ports $clock]
    }
}

# Read the budgets in one mode from the constraints themselves
proc read_budgets {sdc mode} {
    set budget::objects {}
    set budget::delays {}
    set budget::clocks {}
    set budget::uncertainties {}
    set child [interp create]
    $child eval { rename unknown {} }
    foreach command {get_ports get_clocks all_inputs all_outputs create_clock source at_mean_arrival} {
        interp alias $child $command {} budget::$command
    }
    foreach command {set_case_analysis set_timing_derate set_driving_cell set_load} {
        interp alias $child $command {} budget::ignore
    }
    interp alias $child set_clock_uncertainty {} budget::uncertainty
    interp alias $child set_input_delay {} budget::delay input
    interp alias $child set_output_delay {} budget::delay output
    $child eval [list set ::SIGNOFF_MODE $mode]
    $child eval { set ::clock_tree_built 1 }
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if {[catch { $child eval $text } message]} { fail "$sdc in mode $mode: $message" }

    # name each port list after the variable that holds it
    set groups {}
    foreach variable [$child eval { info globals }] {
        if {![$child eval [list array exists ::$variable]]} {
            set value [$child eval [list set ::$variable]]
            if {[dict exists $budget::objects $value]} { dict set groups $value $variable }
        }
    }
    interp delete $child
    return [list $budget::delays $budget::clocks $budget::objects $groups $budget::uncertainties]
}

# A port pattern as the timer reads it: brackets are a bus index, and a
# pattern without one also names every bit of a bus
proc port_matches {pattern port} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set bus [regsub {\[\d+\]$} $port {}]
    return [expr {[string match $pattern $port] || [string match $pattern $bus]}]
}

# Read one session's windows, and fail on anything short or unparsed
proc read_windows {file mode corner} {
    if {![file readable $file]} { fail "missing $file" }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join [list mode $mode $corner] \t]} { fail "$file is not for mode $mode at $corner" }
    set windows [dict create references {} top {} pins {} count -1]
    set number 0
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        set numbers {}
        switch -- [lindex $fields 0] {
            reference {
                if {[llength $fields] != 6} { fail "$file line $number: $line" }
                set numbers [lrange $fields 3 5]
                dict set windows references [lindex $fields 1] [lrange $fields 2 5]
            }
            top {
                if {[llength $fields] != 6} { fail "$file line $number: $line" }
                set numbers [list [lindex $fields 2] [lindex $fields 4]]
                dict set windows top [lrange $fields 1 end]
            }
            pin {
                if {[llength $fields] != 13} { fail "$file line $number: $line" }
                set numbers [lrange $fields 4 9]
                if {[lindex $fields 10] ni {- 0 1} || ![string is integer -strict [lindex $fields 11]]} { fail "$file line $number: $line" }
                dict set windows pins [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
            }
            end {
                if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} { fail "$file line $number: $line" }
                dict set windows count [lindex $fields 1]
            }
            default { fail "$file line $number: $line" }
        }
        foreach value $numbers {
            if {$value ne "-" && ![string is double -strict $value]} { fail "$file line $number: $value is not a number" }
        }
    }
    set pins 0
    dict for {tile ports} [dict get $windows pins] { incr pins [dict size $ports] }
    if {[dict get $windows count] != $pins} { fail "$file holds $pins pins but counts [dict get $windows count]" }
    if {[dict size [dict get $windows references]] == 0} { fail "$file names no reference registers" }
    if {[llength [dict get $windows top]] != 5} { fail "$file has no top endpoint figures" }
    if {[dict keys [dict get $windows references]] ne [dict keys [dict get $windows pins]]} {
        fail "$file has references for [dict keys [dict get $windows references]] and pins of [dict keys [dict get $windows pins]]"
    }
    puts "budgets: read $pins pins of [dict size [dict get $windows pins]] tile copies from $file"
    return $windows
}

proc number {value} {
    if {$value eq ""} { return - }
    return [format %.1f $value]
}

# Budgets by mode
set budgets {}
set periods {}
set uncertainties {}
set clock_patterns {}
foreach mode $modes {
    lassign [read_budgets $sdc $mode] delays clocks objects groups mode_uncertainties
    if {[dict size $clocks] != 1} { fail "$sdc in mode $mode creates [dict size $clocks] clocks, where one is read" }
    lassign [lindex [dict values $clocks] 0] period sources
    dict set periods $mode $period
    foreach side {setup hold} {
        if {![dict exists $mode_uncertainties $side]} { fail "$sdc in mode $mode sets no $side uncertainty" }
        dict set uncertainties $mode $side [dict get $mode_uncertainties $side]
    }
    foreach token $sources {
        if {![dict exists $objects $token]} { fail "$sdc in mode $mode: the clock has no port list as its source" }
        lappend clock_patterns {*}[lindex [dict get $objects $token] 1]
    }
    foreach delay $delays {
        set clock [lindex $delay 4]
        if {![dict exists $clocks $clock]} { fail "$sdc in mode $mode: a port delay counts from clock '$clock', which it does not create" }
    }
    dict set budgets $mode [list $delays $objects $groups]
    puts "budgets: $sdc in mode $mode, period $period ps, [llength $delays] port delays"
}

# Windows of every mode at the setup and hold corners
set windows {}
foreach mode $modes {
    foreach corner [list $setup_corner $hold_corner] {
        dict set windows $mode $corner [read_windows $out/tile_windows_${mode}_$corner.tsv $mode $corner]
    }
}
set first [dict get $windows [lindex $modes 0] $setup_corner]
set tiles [dict keys [dict get $first pins]]
set ports [dict keys [dict get $first pins [lindex $tiles 0]]]
foreach mode $modes {
    foreach corner [list $setup_corner $hold_corner] {
        set pins [dict get $windows $mode $corner pins]
        foreach tile $tiles {
            if {![dict exists $pins $tile] || [lsort [dict keys [dict get $pins $tile]]] ne [lsort $ports]} {
                fail "the $mode $corner windows do not hold the pins of $tile that the first session holds"
            }
        }
    }
}

# Give each pin its budgets, the last delay that names it winning as in the
# timer, and check that every pattern names a pin
set directions {}
set clock_ports {}
foreach port $ports {
    dict set directions $port [lindex [dict get $first pins [lindex $tiles 0] $port] 0]
    foreach pattern $clock_patterns {
        if {[port_matches $pattern $port]} { lappend clock_ports $port }
    }
}
set clock_ports [lsort -unique $clock_ports]
set pin_budgets {}
foreach mode $modes {
    lassign [dict get $budgets $mode] delays objects groups
    foreach delay $delays {
        lassign $delay kind sides value token clock
        if {![dict exists $objects $token]} { fail "$sdc in mode $mode: set_${kind}_delay names no port list" }
        lassign [dict get $objects $token] object_kind patterns
        set group [expr {[dict exists $groups $token] ? [dict get $groups $token] : [join $patterns]}]
        foreach pattern $patterns {
            set found 0
            foreach port $ports {
                if {[dict get $directions $port] ne $kind} continue
                if {$object_kind eq "ports" && ![port_matches $pattern $port]} continue
                if {$object_kind ni {ports inputs outputs}} { fail "$sdc in mode $mode: set_${kind}_delay on $object_kind" }
                if {$port in $clock_ports} continue
                foreach side $sides { dict set pin_budgets $mode $port $side [list $value $group] }
                incr found
            }
            if {!$found} { fail "$sdc in mode $mode: $kind pattern $pattern names no pin of the tile" }
        }
    }
}

# Shorten a list of pins to bus ranges, as in tx_data[0-127]
proc pin_ranges {pins} {
    set buses {}
    foreach pin $pins {
        if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus index]} {
            dict lappend buses $bus $index
        } else {
            dict set buses $pin {}
        }
    }
    set names {}
    dict for {bus indices} $buses {
        if {[llength $indices] == 0} { lappend names $bus; continue }
        set ranges {}
        set indices [lsort -integer -unique $indices]
        set start [lindex $indices 0]
        set last $start
        foreach index [concat [lrange $indices 1 end] end] {
            if {$index ne "end" && $index == $last + 1} { set last $index; continue }
            lappend ranges [expr {$start == $last ? $start : "$start-$last"}]
            set start $index
            set last $index
        }
        lappend names "$bus\[[join $ranges ,]\]"
    }
    return [join $names { }]
}

# list the pins that no budget constrains
set skipped {}
foreach port $ports {
    foreach mode $modes {
        set sides [expr {[dict exists $pin_budgets $mode $port] ? [dict keys [dict get $pin_budgets $mode $port]] : {}}]
        set missing {}
        foreach side {max min} {
            if {$side ni $sides} { lappend missing -$side }
        }
        if {[llength $missing] == 0} continue
        set reason [expr {$port in $clock_ports ? "clock" : "no [join $missing { or }] budget"}]
        dict lappend skipped $port "$reason in $mode"
    }
}
dict for {port reasons} $skipped { puts "budgets: skipping $port, [join $reasons {, }]" }

# Judge every pin in every mode. Figures count from each copy's reference
# register on the edge that the tile's own timing takes from it: an input
# launches from its late arrival at the setup corner and its early one at
# the hold corner, and an output is captured on its early arrival at the
# setup corner and its late one at the hold corner. At an output the tile's
# sign-off guarantees its budget less its own uncertainty, which the
# coverage counts.
set rows {}
set uncovered {}
set unmeasured {}
set notes {}
set summary {}
foreach mode $modes {
    set period [dict get $periods $mode]
    set setup_uncertainty [dict get $uncertainties $mode setup]
    set hold_uncertainty [dict get $uncertainties $mode hold]
    set setup_windows [dict get $windows $mode $setup_corner]
    set hold_windows [dict get $windows $mode $hold_corner]
    foreach port $ports {
        if {[dict exists $skipped $port]} continue
        set direction [dict get $directions $port]
        lassign [dict get $pin_budgets $mode $port max] budget_max group
        set budget_min [lindex [dict get $pin_budgets $mode $port min] 0]

        # take the worst copy on each side
        set worst_max ""
        set worst_min ""
        set tile_max -
        set tile_min -
        set states {}
        foreach tile $tiles {
            set setup_row [dict get $setup_windows pins $tile $port]
            set hold_row [dict get $hold_windows pins $tile $port]
            if {$direction eq "input"} {
                set reference_late [lindex [dict get $setup_windows references $tile] 1]
                set reference_early [lindex [dict get $hold_windows references $tile] 2]
            } else {
                set reference_late [lindex [dict get $setup_windows references $tile] 2]
                set reference_early [lindex [dict get $hold_windows references $tile] 1]
            }
            lassign $setup_row - late - setup_required - - - constant loads
            lassign $hold_row - - early - hold_required - - hold_constant
            if {$direction eq "input"} {
                set value_max $late
                set value_min $early
            } else {
                set value_max $setup_required
                set value_min $hold_required
            }
            if {$direction eq "output" && $loads == 0} {
                dict lappend states "unloaded at the top" $tile
                continue
            }
            if {$value_max eq "-" && $value_min eq "-"} {
                if {$constant ne "-" && $hold_constant ne "-"} {
                    dict lappend states "constant" $tile
                } elseif {$direction eq "output" && $late ne "-"} {
                    dict lappend states "not required at the top" $tile
                } else {
                    dict lappend states "unmeasured" $tile
                }
                continue
            }
            if {$value_max eq "-" || $value_min eq "-"} {
                dict lappend states "unmeasured at one corner" $tile
                continue
            }
            set value_max [expr {$value_max - $reference_late}]
            set value_min [expr {$value_min - $reference_early}]
            set worse_max [expr {$direction eq "input" ? $worst_max eq "" || $value_max > $worst_max : $worst_max eq "" || $value_max < $worst_max}]
            set worse_min [expr {$direction eq "input" ? $worst_min eq "" || $value_min < $worst_min : $worst_min eq "" || $value_min > $worst_min}]
            if {$worse_max} { set worst_max $value_max; set tile_max $tile }
            if {$worse_min} { set worst_min $value_min; set tile_min $tile }
        }
        dict for {state copies} $states {
            if {[string match unmeasured* $state]} { lappend unmeasured "$port in mode $mode, $state in [join $copies {, }]" }
        }

        # margins to coverage, negative where the budget does not cover the top
        set margin_max ""
        set margin_min ""
        if {$worst_max ne ""} {
            if {$direction eq "input"} {
                set margin_max [expr {$budget_max - ($worst_max + $setup_guard)}]
                set margin_min [expr {($worst_min - $hold_guard) - $budget_min}]
            } else {
                set margin_max [expr {$worst_max - ($period - $budget_max - $setup_uncertainty + $setup_guard)}]
                set margin_min [expr {(-$budget_min + $hold_uncertainty) - ($worst_min + $hold_guard)}]
            }
            set status covered
            if {$margin_max < 0 || $margin_min < 0} {
                set status "not covered"
                dict set uncovered $port $mode [list $margin_max $margin_min $tile_max $tile_min]
            }
        } else {
            set status [join [dict keys $states] {, }]
            dict lappend notes "$status in $mode" $port
        }
        lappend rows [list $port $direction $group $mode $period [number $worst_max] $tile_max [number $worst_min] $tile_min \
            $budget_max $budget_min [number $margin_max] [number $margin_min] $status]

        # group worst figures and miss counts
        if {$worst_max eq ""} continue
        set key [list $group $direction $budget_max $budget_min]
        if {![dict exists $summary $key]} {
            dict set summary $key [dict create pins {} max {} min {} missed_max {} missed_min {}]
        }
        set entry [dict get $summary $key]
        dict set entry pins $port 1
        set old [dict get $entry max]
        if {$old eq "" || ($direction eq "input" ? $worst_max > [lindex $old 0] : $worst_max < [lindex $old 0])} {
            dict set entry max [list $worst_max $tile_max $port $mode]
        }
        set old [dict get $entry min]
        if {$old eq "" || ($direction eq "input" ? $worst_min < [lindex $old 0] : $worst_min > [lindex $old 0])} {
            dict set entry min [list $worst_min $tile_min $port $mode]
        }
        if {$margin_max < 0} { dict set entry missed_max $port 1 }
        if {$margin_min < 0} { dict set entry missed_min $port 1 }
        dict set summary $key $entry
    }
}

# write the table
set table $out/tile_budgets.tsv
set stream [open $table w]
puts $stream [join {pin direction group mode period_ps late_or_setup_required_ps instance early_or_hold_required_ps instance \
    budget_max_ps budget_min_ps margin_max_ps margin_min_ps status} \t]
foreach row $rows { puts $stream [join $row \t] }
dict for {port reasons} $skipped {
    puts $stream [join [list $port [dict get $directions $port] - - - - - - - - - - - "skipped, [join $reasons {, }]"] \t]
}
close $stream
puts "budgets: wrote [llength $rows] rows to $table"

# Flat figures over the paths that leave a tile: the worst slack at the
# top's own endpoints and at the loads across each tile pin
set flat {}
foreach mode $modes {
    foreach {corner side field} [list $setup_corner setup 5 $hold_corner hold 6] {
        set found [dict get $windows $mode $corner]
        lassign [dict get $found top] - setup_slack setup_pin hold_slack hold_pin
        set worst [expr {$side eq "setup" ? $setup_slack : $hold_slack}]
        set where "top [expr {$side eq "setup" ? $setup_pin : $hold_pin}]"
        dict for {tile pins} [dict get $found pins] {
            dict for {port row} $pins {
                if {$port in $clock_ports} continue
                set value [lindex $row $field]
                if {$value eq "-"} continue
                if {$worst eq "-" || $value < $worst} { set worst $value; set where "$tile/$port" }
            }
        }
        if {$worst eq "-"} { fail "no $side slack found outside the tiles in $mode at $corner" }
        set line [format "FIGURE flat_%s_slack_outside_tiles_%s_%s_ps %.1f" $side $mode $corner $worst]
        puts $line
        puts "budgets: worst $side slack outside the tiles in $mode at $corner is at $where"
        lappend flat "$line at $where"
    }
}

# summarize by port group
set lines {}
lappend lines [format "%-13s %-6s %7s %5s  %-38s %-38s %s" group side budgets pins \
    "worst late or setup required, ps" "worst early or hold required, ps" "not covered max/min"]
dict for {key entry} $summary {
    lassign $key group direction budget_max budget_min
    lassign [dict get $entry max] value_max tile_max port_max mode_max
    lassign [dict get $entry min] value_min tile_min port_min mode_min
    lappend lines [format "%-13s %-6s %7s %5d  %-38s %-38s %d/%d" $group $direction $budget_max/$budget_min \
        [dict size [dict get $entry pins]] \
        [format "%.1f %s/%s %s" $value_max $tile_max $port_max $mode_max] \
        [format "%.1f %s/%s %s" $value_min $tile_min $port_min $mode_min] \
        [dict size [dict get $entry missed_max]] [dict size [dict get $entry missed_min]]]
}
dict for {status pins} $notes {
    lappend lines "[pin_ranges $pins]: $status"
}
set summary_file $out/tile_budgets_summary.txt
set stream [open $summary_file w]
puts $stream "Tile budgets of $sdc with guards of $setup_guard ps for setup and $hold_guard ps for hold"
puts $stream [join $lines \n]
puts $stream [join $flat \n]
close $stream
puts [join $lines \n]
puts "budgets: wrote $summary_file"

# judge
if {[llength $unmeasured] > 0} {
    foreach entry $unmeasured { puts "budgets: no window for $entry" }
    fail "[llength $unmeasured] pins have no measured window, see $table"
}
if {[dict size $uncovered] > 0} {
    set worst {}
    dict for {port modes_missed} $uncovered {
        dict for {mode margins} $modes_missed {
            lassign $margins margin_max margin_min tile_max tile_min
            foreach side {max min} margin [list $margin_max $margin_min] tile [list $tile_max $tile_min] {
                if {$margin >= 0} continue
                set margin [format %.1f $margin]
                set key "$tile/$port -$side"
                if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $margin $mode]
                } elseif {$margin == [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $margin "[lindex [dict get $worst $key] 1] $mode"]
                }
            }
        }
    }
    set ranked [lsort -real -index 1 [lmap {key entry} $worst { list $key {*}$entry }]]
    puts "FAIL: [dict size $uncovered] pins not covered by the budgets of $sdc, see $table; the worst:"
    foreach entry [lrange $ranked 0 9] {
        lassign $entry key margin modes_missed
        puts [format "  %s short by %.1f ps in %s" $key [expr {-$margin}] [join $modes_missed { and }]]
    }
    exit 1
}
puts "PASS: the budgets of $sdc cover every tile pin in [join $modes { and }]"
exit 0
