# Floorplan and scan targets of the specification, held against the placed design
# and the flow's own settings. Any finding, or a design that cannot be read, fails.

set targets {
    utilization_pct   54.0
    utilization_slack 1.0
    aspect_ratio      5.0
    aspect_slack      0.02
    signal_top        M7
    supply_top        M9
    column_density    65
    scan_chains       16
}

source $::env(CHECK_SETTINGS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "pass: $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# Flow settings
if {abs($utilization * 100.0 - [dict get $targets utilization_pct]) > 1e-6} {
    finding "the flow sizes the core for [expr {$utilization * 100.0}]% utilization"
}
if {abs($aspect_ratio - [dict get $targets aspect_ratio]) > 1e-6} {
    finding "the flow's aspect ratio is $aspect_ratio"
}
if {[lindex $signal_layers 1] ne [dict get $targets signal_top] || [lindex $pin_layers 1] ni {M4 M5 M6 M7}} {
    finding "the flow routes signals on [join $signal_layers -]"
}
if {$supply_pin_layer ne [dict get $targets supply_top]} {
    finding "the flow puts supply pins on $supply_pin_layer"
}
if {$column_density != [dict get $targets column_density]} {
    finding "the centre column is capped at $column_density%"
}
if {$scan_chain_count != [dict get $targets scan_chains]} {
    finding "the flow stitches $scan_chain_count scan chains"
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - [dict get $targets aspect_ratio]) > [dict get $targets aspect_slack] * [dict get $targets aspect_ratio]} {
    finding [format "outline %.2f x %.2f um is %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
} else {
    pass [format "outline %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
}
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {![$inst isPlaced]} {
        finding "[$inst getName] is not placed"
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization_pct [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {abs($utilization_pct - [dict get $targets utilization_pct]) > [dict get $targets utilization_slack]} {
    finding [format "utilization %.1f%%" $utilization_pct]
} else {
    pass [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization_pct [um [$core dx]] [um [$core dy]]]
}

# SRAMs
# The SRAMs stand upright in one row across the core, slots 0 and 1 west of the
# middle mirrored with their pins facing east, slots 2 and 3 east of it with their
# pins facing west, and each slot's two SRAMs side by side.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set sram_faults [llength $findings]
set sram_y {}
set slot_x {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_slot[^0-9.]*(\d)} $name -> slot]} {
        finding "$name names no slot"
        continue
    }
    # A quarter turn would set the bit cells' gates across those of the standard
    # cells, which the FinFET process cannot make.
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        finding "$name is turned [$inst getOrient], a quarter turn from the rows"
    }
    set want [expr {$slot < 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        finding "$name is turned [$inst getOrient], not $want"
    }
    set west [expr {[$box xMax] <= $middle}]
    if {$west != ($slot < 2)} {
        finding "$name of slot $slot lies on the wrong side of the centre"
    }
    lappend sram_y [$box yMin]
    dict lappend slot_x $slot [$box xMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        finding "$name is free to move"
    }
}
if {[llength $macros] != 8} {
    finding "[llength $macros] SRAMs, not 8"
}
if {[llength [lsort -unique $sram_y]] > 1} {
    finding "the SRAMs do not stand in one row"
}
set pair_reach [expr {[[[lindex $macros 0] getMaster] getWidth] + round(($sram_channel + 0.1) * $dbu)}]
dict for {slot positions} $slot_x {
    if {[llength $positions] != 2 || abs([lindex $positions 0] - [lindex $positions 1]) > $pair_reach} {
        finding "slot $slot's SRAMs do not stand side by side"
    }
}
if {[llength $findings] == $sram_faults} {
    pass "SRAMs upright in one row, slots 0 and 1 west facing east, slots 2 and 3 east facing west"
}

# Halos
set halo [expr {round($sram_halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr crowded
        }
    }
}
if {$crowded} {
    finding "$crowded cells inside an SRAM halo of $sram_halo um"
} else {
    pass "no cell inside the SRAM halos"
}

# Centre column
# The column runs between the halos of slot 1's and slot 2's SRAMs over the full
# core height. Its cap acts in global placement, so the placed density is judged.
set column_left [$core xMin]
set column_right [$core xMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        set column_left [expr {max($column_left, [$box xMax] + $halo)}]
    } else {
        set column_right [expr {min($column_right, [$box xMin] - $halo)}]
    }
}
set column_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $column_left && $x < $column_right} {
        set column_area [expr {$column_area + double([$box dx]) * [$box dy]}]
    }
}
set column_pct [expr {100.0 * $column_area / (double($column_right - $column_left) * [$core dy])}]
if {$column_pct > [dict get $targets column_density]} {
    finding [format "centre column %.1f%% dense, over %d%%" $column_pct [dict get $targets column_density]]
} else {
    pass [format "centre column %.2f to %.2f um, %.1f%% dense" [um $column_left] [um $column_right] $column_pct]
}

# Pin sides
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set sides {
    elem_* south
    llr_* north
    ctx_* north
    cfg_* west
    clk_* west
    rst_* west
    scan_* west
    test_mode west
}
set misplaced 0
set signal_limit [[[ord::get_db_tech] findLayer [dict get $targets signal_top]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $targets supply_top]} {
                    finding "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set side [side_of $bterm]
    if {$want eq ""} {
        finding "port $name belongs to no interface"
    } elseif {$side ne $want} {
        finding "port $name is on the $side edge, not $want"
        incr misplaced
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_limit} {
                finding "port $name on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {!$misplaced} {
    pass "ports on their interface's edge"
}

# Scan flops
# Every SE pin reaches the scan_en port, through the buffers and inverter pairs that
# placement puts in.
proc through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set name [[lindex [$net getBTerms] 0] getName]
            return [expr {$inverted ? "inverted $name" : $name}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *BUF* $master] && ![string match HB* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}
set plain {}
set scanned 0
set astray {}
set roots [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scanned
        set net [[$inst findITerm SE] getNet]
        if {![dict exists $roots $net]} {
            dict set roots $net [through_buffers $net]
        }
        if {[dict get $roots $net] ne "scan_en"} {
            lappend astray [$inst getName]
        }
    } elseif {[string match DFFHQN* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $astray]} {
    finding "[llength $astray] scan flops shift on another signal than scan_en, such as [lindex $astray 0]"
}
if {[llength $plain]} {
    finding "[llength $plain] flops outside the reset synchronizers have no scan, such as [lindex $plain 0]"
}
if {![llength $astray] && ![llength $plain]} {
    pass "$scanned scan flops on scan_en, only the reset synchronizers without scan"
}

# Scan chains
# Each chain is followed from its scan_in port through SI pins, the buffers that
# repair puts in and lockup latches, to its scan_out port. The chains must hold
# every scan flop once, agree in length to within one flop, change clock domain
# only behind a latch, and never end on a synchronizer's first stage.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[$cell findITerm $pin] eq "NULL"} break
        set net [[$cell findITerm $pin] getNet]
    }
    return unknown
}
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set on_chain [dict create]
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        finding "scan_in\[$chain\] is not connected"
        incr chain_faults
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            finding "chain $chain branches or stops after [expr {$last eq "" ? "its input" : [$last getName]}]"
            incr chain_faults
            break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                finding "chain $chain ends on $item"
                incr chain_faults
            }
            if {$last ne "" && [regexp {\.meta(\[\d+\])?\$} [$last getName]]} {
                finding "chain $chain ends on the synchronizer stage [$last getName]"
                incr chain_faults
            }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {[dict exists $on_chain [$item getName]]} {
            finding "[$item getName] is on two chains or a loop"
            incr chain_faults
            break
        }
        dict set on_chain [$item getName] $chain
        set clock [clock_port $item]
        if {$domain ne "" && $clock ne $domain && !$latched} {
            finding "chain $chain passes from $domain to $clock at [$item getName] without a lockup latch"
            incr chain_faults
        }
        set domain $clock
        set latched 0
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            finding "chain $chain stops at [$item getName]"
            incr chain_faults
            break
        }
    }
    lappend lengths $length
}
if {[dict size $on_chain] != $scanned} {
    finding "[expr {$scanned - [dict size $on_chain]}] scan flops are on no chain"
} elseif {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    finding "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
} elseif {!$chain_faults} {
    pass "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, every scan flop on one"
}

if {[llength $findings]} {
    puts "check_floorplan: FAIL, [llength $findings] findings"
    exit 1
}
puts "check_floorplan: PASS"
