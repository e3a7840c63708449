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

# report arrivals at the link port registers
proc port_register_arrivals {label registers} {
    if {[llength $registers] == 0} { fail "no $label registers found" }
    set sum 0.0
    set low 1e9
    set high 0.0
    foreach register $registers {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] != 1} { fail "no CLK pin on [get_full_name $register]" }
        set arrival [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $arrival]} { fail "no clock arrival at [get_full_name $clock_pin]" }
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts [format "clock: %s registers %d, mean %.1f ps, %.1f to %.1f ps" $label [llength $registers] $mean $low $high]
    puts [format "FIGURE %s_register_clock_mean_%s_ps %.1f" [string map {" " _} $label] $::corner $mean]
}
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
port_register_arrivals "link input" [lsort -unique $capture]
port_register_arrivals "link output" [lsort -unique $launch]

# judge against the limits
puts [format "FIGURE flat_clock_insertion_%s_ps %.1f" $corner $latest]
puts [format "FIGURE flat_clock_skew_%s_ps %.1f" $corner $skew]
puts [format "FIGURE tile_clock_pin_spread_%s_ps %.1f" $corner $spread]
set failed 0
if {$latest > $max_insertion} { puts "FAIL: insertion delay over $max_insertion ps"; set failed 1 }
if {$skew > $max_skew} { puts "FAIL: skew over $max_skew ps"; set failed 1 }
if {$spread > $max_tile_spread} { puts "FAIL: tile clock pins spread over $max_tile_spread ps"; set failed 1 }
if {$failed} { exit 1 }
puts "PASS: clock tree at $corner"
exit 0
