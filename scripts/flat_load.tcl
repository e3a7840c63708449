# Flat design of both levels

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

set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER SS]
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} { fail "unknown corner $corner" }
set out [setting CHECK_OUT build/checks]
file mkdir $out/liberty

set top_netlist [need_file [setting TOP_NETLIST build/signoff/router/layout/final.v]]
set tile_netlist [need_file [setting TILE_NETLIST build/signoff/port_tile/layout/final.v]]
set top_spef [need_file [setting TOP_SPEF_DIR build/signoff/router/parasitics]/$corner.spef]
set tile_spef [need_file [setting TILE_SPEF_DIR build/signoff/port_tile/parasitics]/$corner.spef]
set sdc_files [setting ROUTER_SDC constraints/router.sdc]
foreach file $sdc_files { need_file $file }

# Read the kit's cells at this corner. The kit ships two releases of some
# libraries, and the first of each is taken, as the flow does.
set lib_dir [setting CHECK_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} { fail "no $group $flavour Liberty file for $corner in $lib_dir" }
        lappend libs [lindex $found 0]
    }
}
puts "flat: reading [llength $libs] Liberty files at $corner"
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

# link both netlists
puts "flat: linking $top_netlist with $tile_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design router
set tiles [get_cells -filter "ref_name == port_tile"]
if {[llength $tiles] != 8} { fail "found [llength $tiles] port_tile instances, expected 8" }

# read parasitics, each tile copy by its path
proc read_parasitics {file args} {
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq "/"} {
        read_spef {*}$args $file
        return
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
puts "flat: reading $top_spef"
read_parasitics $top_spef
foreach tile $tiles {
    puts "flat: reading $tile_spef for [get_full_name $tile]"
    read_parasitics $tile_spef -path [get_full_name $tile]
}

# constrain as in sign-off
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach file $sdc_files {
    puts "flat: reading $file in mode $mode"
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
puts "flat: worst setup slack [format %.1f [sta::worst_slack -max]]"

# count nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^  (\S+)$} $line]} { incr unannotated }
    if {![regexp {^ (\S+)$} $line -> driver] || [string first / $driver] < 0} continue
    # A driver whose output reaches no load has nothing to annotate.
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr unannotated }
}
if {$unannotated > 0} {
    puts $annotation
    fail "$unannotated drivers or loads inside the design have no parasitics"
}
