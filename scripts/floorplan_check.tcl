# Floorplan, pin sides and layers of either level

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL: missing $path"
        exit 1
    }
    return $path
}

set level [setting CHECK_LEVEL port_tile]
set stage [setting CHECK_STAGE final]
set def [need_file [setting CHECK_DEF build/$level/final.def]]
set platform $::env(FLOW_HOME)/platforms/asap7/lef

# read the layout
read_lef [need_file $platform/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} { read_lef [need_file $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef] }
if {$level eq "router"} { read_lef [need_file [setting TILE_LEF build/port_tile/views/port_tile.lef]] }
puts "floorplan: reading $def"
read_def $def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
puts [format "floorplan: %s die %.3f x %.3f um" $level $die_width $die_height]

# find the die edge that a pin lies on
proc pin_place {bterm} {
    global die micron
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            if {[$box yMin] <= [$die yMin]} { return [list south $layer $x $y] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer $x $y] }
            if {[$box xMin] <= [$die xMin]} { return [list west $layer $x $y] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer $x $y] }
            return [list inside $layer $x $y]
        }
    }
    return [list none {} 0 0]
}

# check pin layers against the top signal layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_layer [expr {$level eq "router" ? "M7" : "M6"}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] side layer
    if {$side eq "none"} { fail "[$bterm getName] is not placed"; continue }
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} { fail "[$bterm getName] is on $layer, above $top_layer" }
}

# check that only supplies use M8 and M9
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getName] in {M8 M9}} { fail "signal net [$net getName] has a special wire on M8 or M9" }
        }
    }
}

# sum cell and tap area over the core
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
    puts "FAIL: $def has no rows"
    exit 1
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
puts [format "FIGURE %s_utilisation_pct %.2f" $level $utilisation]

if {$level eq "port_tile"} {
    # check the outline
    set ratio [expr {$die_width / $die_height}]
    puts [format "FIGURE port_tile_aspect_ratio %.3f" $ratio]
    if {abs($ratio - 1.5) > 0.015} { fail [format "tile is %.3f wide for 1 high, not 3:2 with the long edge horizontal" $ratio] }
    if {$stage eq "final" && abs($utilisation - 52.0) > 1.0} { fail [format "utilisation %.2f%% is not 52%% within one point" $utilisation] }
    if {$stage ne "final" && $utilisation > 52.0} { fail [format "utilisation %.2f%% is already over 52%%" $utilisation] }

    # check pin sides, link pins outside and the rest of the data path inside
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer x
        if {[string match {[rt]x_*} $name]} {
            if {$side ne "south"} { fail "link pin $name is on the $side edge, not the outer (south) one" }
        } elseif {[regexp {^(spine_|va_|sa_|xb_|credit_|cfg_|event_|clk$)} $name]} {
            if {$side ne "north"} { fail "pin $name is on the $side edge, not the inner (north) one" }
        }
        if {$name eq "clk"} { puts [format "floorplan: clk at %.2f um of %.2f" $x $die_width] }
    }
} else {
    # find the tiles
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "port_tile"} { dict set tiles [$inst getName] $inst }
    }
    if {[dict size $tiles] != 8} {
        puts "FAIL: found [dict size $tiles] port_tile instances, expected 8"
        exit 1
    }

    # check rows, order and orientation
    set south {}
    set north {}
    for {set k 0} {$k < 8} {incr k} {
        if {![dict exists $tiles u_tile$k]} {
            puts "FAIL: no instance u_tile$k"
            exit 1
        }
        set inst [dict get $tiles u_tile$k]
        set box [$inst getBBox]
        set want [expr {$k < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} { fail "u_tile$k is [$inst getOrient], expected $want" }
        if {$k < 4} { lappend south [list $k [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        if {$k >= 4} { lappend north [list $k [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        dict set span $k [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
    }
    foreach row [list $south $north] name {south north} {
        set widest 0.0
        for {set i 1} {$i < 4} {incr i} {
            lassign [lindex $row [expr {$i - 1}]] west_k - west_xhi west_ylo
            lassign [lindex $row $i] east_k east_xlo - east_ylo
            set channel [expr {double($east_xlo - $west_xhi) / $micron}]
            if {$east_ylo != $west_ylo} { fail "u_tile$west_k and u_tile$east_k are not in one row" }
            if {$channel < 0} { fail "u_tile$east_k is not east of u_tile$west_k" }
            if {$channel > 12.0} { fail [format "channel of %.2f um between u_tile%d and u_tile%d is over 12 um" $channel $west_k $east_k] }
            set widest [expr {max($widest, $channel)}]
        }
        puts [format "FIGURE router_%s_channel_um %.2f" $name $widest]
    }
    set spine [expr {double([lindex $north 0 3] - [lindex $south 0 4]) / $micron}]
    puts [format "FIGURE router_spine_um %.2f" $spine]
    if {$spine <= 0} { fail "the north row is not above the south row" }

    # check port sides, each link over its own tile
    set widths {rx_valid 1 rx_head 1 rx_tail 1 rx_vc 2 rx_data 128 rx_credit 4 rx_ready 1 tx_valid 1 tx_head 1 tx_tail 1 tx_vc 2 tx_data 128 tx_credit 4 tx_ready 1}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer x y
        if {[regexp {^([rt]x_[a-z]+)(?:\[(\d+)\])?$} $name -> bus bit]} {
            if {![dict exists $widths $bus]} { fail "unknown link port $name"; continue }
            if {$bit eq ""} { set bit 0 }
            set port [expr {$bit / [dict get $widths $bus]}]
            set want [expr {$port < 4 ? "south" : "north"}]
            lassign [dict get $span $port] west east
            if {$side ne $want} { fail "$name is on the $side edge, not the $want edge" }
            if {$x < $west || $x > $east} { fail [format "%s at x %.2f is not over u_tile%d (%.2f to %.2f)" $name $x $port $west $east] }
        } elseif {$name eq "clk"} {
            set corner_distance [expr {$x + $y}]
            puts [format "floorplan: clk at (%.2f, %.2f) on the %s edge" $x $y $side]
            if {$side ni {south west} || $x > 0.1 * $die_width || $y > 0.1 * $die_height} { fail "clk is not at the southwest corner" }
        } elseif {[regexp {^(rst_n|scan_)} $name]} {
            if {$side ne "west"} { fail "$name is on the $side edge, not the west edge" }
        }
    }
}

# check the flow's signal layers against the level's top layer
set layer_file [setting CHECK_LAYERS ""]
if {$layer_file ne ""} {
    set text [read [open [need_file $layer_file]]]
    if {![regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)} $text -> low high]} {
        fail "$layer_file sets no signal layers"
    } elseif {[lsearch $layer_order $high] > [lsearch $layer_order $top_layer]} {
        fail "signal layers in $layer_file reach $high, above $top_layer"
    } else {
        puts "floorplan: flow routes signals on $low to $high"
    }
}

# read the used spares of the metal-only change, which only the top has
set used_spares {}
if {$level eq "router"} {
    set spare_list [setting CHECK_USED_SPARES flow/router/metal_eco_spares.tsv]
    if {$spare_list ne "none"} {
        set stream [open [need_file $spare_list]]
        set lines [split [string trimright [read $stream] "\n"] "\n"]
        close $stream
        if {[string trim [lindex $lines 0]] eq ""} {
            puts "FAIL: $spare_list has no header line"
            exit 1
        }
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            if {[string trim $line] eq ""} continue
            set fields [split $line "\t"]
            if {[llength $fields] < 3 || ![regexp {^spare_g[0-9]{2}_[0-9]{2}$} [lindex $fields 0]]} {
                puts "FAIL: $spare_list line $number is not parsed: $line"
                exit 1
            }
            if {[string match *_00 [lindex $fields 0]]} { lappend used_spares [lindex $fields 0] }
        }
    }
    puts "floorplan: [llength $used_spares] used spare registers from $spare_list"
}

# match spare cells by their name, and the spares that the change left out
# A used spare register carries the name of the register that it holds,
# with its spare name at the end of the name
proc spare_name {inst} {
    if {[regexp {(?:^|/|_)(spare_g[0-9]{2}_[0-9]{2})$} [$inst getName] -> name]} { return $name }
    return ""
}

proc is_spare {inst} {
    return [expr {[spare_name $inst] ne ""}]
}

proc is_unused_spare {inst} {
    return [expr {[is_spare $inst] && [spare_name $inst] ni $::used_spares}]
}

# trace the scan chains from scan_in to scan_out, through buffers and tiles
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Find the next scan input or the chain's port behind a net, through up to
# 32 buffers or inverters, and return it as {kind object} with kind flop,
# tile, port or none. A tile's scan input leads on to its scan output of the
# same bit.
proc next_link {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_unused_spare $inst]} continue
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} { return [list flop $inst] }
        if {[$master isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit]} {
            set out [$inst findITerm "scan_out$bit"]
            if {$out ne "NULL"} { return [list tile $out] }
        }
    }
    if {$depth < 32} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set found [next_link [output_net $inst] $port [expr {$depth + 1}]]
            if {[lindex $found 0] ne "none"} { return $found }
        }
    }
    return [list none {}]
}

# Pass an unused spare register only where a TIELO cell alone drives its SE
# net, because a port such as scan_en or a second driver would let it shift
proc check_spare_enable {inst} {
    set name [$inst getName]
    set iterm [$inst findITerm SE]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        fail "spare $name has no net on SE"
        return
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [[[$other getInst] getMaster] getName] }
    }
    set ports [llength [$net getBTerms]]
    if {$ports > 0 || [llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
        fail "spare $name has SE on [$net getName], not driven by a TIELO cell alone"
    }
}

# find whether a net is scan_en or a buffer of it
proc from_enable {net depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$depth < 16 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [from_enable [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return 0
}

# check every unused spare's scan enable, and that each used one shifts on scan_en
set spares 0
set used {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![is_spare $inst]} continue
    if {[is_unused_spare $inst]} {
        incr spares
        check_spare_enable $inst
        continue
    }
    lappend used [spare_name $inst]
    set net [[$inst findITerm SE] getNet]
    if {![from_enable $net 0]} {
        fail "used spare [$inst getName] has SE on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on scan_en"
    }
}
foreach name $used_spares {
    if {$name ni $used} { fail "used spare $name is not a scan flop in $def" }
}
puts "floorplan: found $spares unused spare registers, left out of the chains, and [llength $used] used ones"

set chain_count [setting CHECK_CHAINS 0]
if {[llength $used] > 0 && $chain_count == 0} {
    fail "used spares are given but no chains are traced (CHECK_CHAINS)"
}
if {$chain_count > 0} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [is_unused_spare $inst]} continue
        if {[string match SDF* $master]} { incr scan_flops; continue }
        if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} { fail "flop [$inst getName] ($master) is not a scan flop" }
    }
    set on_chains 0
    set chained {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        if {$bterm eq "NULL"} { fail "no port scan_in\[$k\]"; continue }
        set net [$bterm getNet]
        set length 0
        set ended 0
        set seen {}
        while {$net ne "NULL" && ![dict exists $seen $net]} {
            dict set seen $net 1
            lassign [next_link $net "scan_out\[$k\]" 0] kind object
            if {$kind eq "port"} {
                set ended 1
                break
            }
            if {$kind eq "none"} break
            if {$kind eq "tile"} {
                set net [$object getNet]
                continue
            }
            incr length
            dict set chained [expr {[is_spare $object] ? [spare_name $object] : [$object getName]}] $k
            set net [output_net $object]
        }
        if {!$ended} { fail "chain $k from scan_in\[$k\] stops after $length flops before scan_out\[$k\]" }
        puts "floorplan: chain $k holds $length flops"
        incr on_chains $length
    }
    foreach name $used {
        if {[dict exists $chained $name]} {
            puts "floorplan: used spare $name is on chain [dict get $chained $name]"
        } else {
            fail "used spare $name is on no chain"
        }
    }
    puts [format "FIGURE %s_chain_flops %d of %d" $level $on_chains $scan_flops]
    if {$on_chains != $scan_flops} { fail "$on_chains of $scan_flops scan flops lie on the chains" }
}

if {$failures > 0} {
    puts "FAIL: $failures floorplan faults in $level"
    exit 1
}
puts "PASS: floorplan of $level"
exit 0
