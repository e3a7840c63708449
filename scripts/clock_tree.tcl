# Clock insertion and skew across both levels

source [file join [file dirname [info script]] flat_load.tcl]

# Limits in ps. The 30 ps spread between tile clock pins comes from the
# allocator loop and leaves 70 ps of the skew inside a tile.
set max_insertion 600.0
set max_skew 100.0
set max_tile_spread 30.0

# collect arrivals at every register
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} { fail "no register clock pins found" }
set latest 0.0
set earliest 1e9
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no clock arrival at [get_full_name $pin]" }
    if {$arrival > $latest} { set latest $arrival; set late_pin [get_full_name $pin] }
    if {$arrival < $earliest} { set earliest $arrival; set early_pin [get_full_name $pin] }
}
set skew [expr {$latest - $earliest}]
puts "clock: [llength $pins] registers at $corner"
puts [format "clock: latest %.1f ps at %s" $latest $late_pin]
puts [format "clock: earliest %.1f ps at %s" $earliest $early_pin]

# compare the tile clock pins through the first cell each copy drives
set tile_arrivals {}
foreach tile $tiles {
    set name [get_full_name $tile]
    set loads [lsort [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] { get_full_name $pin }]]
    set loads [lsearch -all -inline -glob $loads $name/*]
    if {[llength $loads] == 0} { fail "no cell inside $name is driven from its clock pin" }
    set arrival [get_property [get_pins [lindex $loads 0]] arrival_max_rise]
    puts [format "clock: %s pin %.1f ps (at %s)" $name $arrival [lindex $loads 0]]
    lappend tile_arrivals $arrival
}
set tile_arrivals [lsort -real $tile_arrivals]
set spread [expr {[lindex $tile_arrivals end] - [lindex $tile_arrivals 0]}]

# judge against the limits
puts [format "FIGURE flat_clock_insertion_%s_ps %.1f" $corner $latest]
puts [format "FIGURE flat_clock_skew_%s_ps %.1f" $corner $skew]
puts [format "FIGURE tile_clock_pin_spread_%s_ps %.1f" $corner $spread]
set failed 0
if {$latest > $max_insertion} { puts "FAIL: insertion delay over $max_insertion ps"; set failed 1 }
if {$skew > $max_skew} { puts "FAIL: skew over $max_skew ps"; set failed 1 }
if {$spread > $max_tile_spread} { puts "FAIL: tile clock pins spread over $max_tile_spread ps"; set failed 1 }

# report arrivals midway between early and late, as the port budgets count them
proc midway_arrival {clock_pin} {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $clock_pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc report_arrivals {label clock_pins} {
    if {[llength $clock_pins] == 0} { fail "no $label found" }
    set sum 0.0
    set low 1e9
    set high 0.0
    foreach clock_pin $clock_pins {
        set arrival [midway_arrival $clock_pin]
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set mean [expr {$sum / [llength $clock_pins]}]
    puts [format "clock: %s %d, midway arrival mean %.1f ps, %.1f to %.1f ps" $label [llength $clock_pins] $mean $low $high]
    puts [format "FIGURE %s_clock_mean_%s_ps %.1f" [string map {" " _} $label] $::corner $mean]
}

proc register_clock_pins {registers} {
    set clock_pins {}
    foreach register $registers {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] != 1} { fail "no CLK pin on [get_full_name $register]" }
        lappend clock_pins $clock_pin
    }
    return $clock_pins
}

report_arrivals "all registers" $pins

# name the register from which the constraints count the port delays
set reference_words [at_mean_arrival clk]
set at [lsearch -exact $reference_words -reference_pin]
if {$at < 0} { fail "the constraints' helper named no reference register" }
set reference [lindex $reference_words [expr {$at + 1}]]
set reference_arrival [midway_arrival $reference]
puts [format "clock: port delays count from %s, midway arrival %.1f ps" [get_full_name $reference] $reference_arrival]
puts [format "FIGURE port_reference_clock_%s_ps %.1f" $corner $reference_arrival]

set link_inputs [get_ports -quiet {rx_valid* rx_head* rx_tail* rx_vc* rx_data* tx_credit*}]
set link_outputs [get_ports -quiet {tx_valid* tx_head* tx_tail* tx_vc* tx_data* rx_credit*}]
if {[llength $link_inputs] == 0 || [llength $link_outputs] == 0} { fail "no link ports found" }
set capture {}
foreach pin [get_fanout -flat -endpoints_only -from $link_inputs] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend capture $cell
}
set launch {}
foreach pin [get_fanin -flat -startpoints_only -to $link_outputs] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend launch $cell
}
report_arrivals "link input registers" [register_clock_pins [lsort -unique $capture]]
report_arrivals "link output registers" [register_clock_pins [lsort -unique $launch]]

if {$failed} { exit 1 }
puts "PASS: clock tree at $corner"
exit 0
