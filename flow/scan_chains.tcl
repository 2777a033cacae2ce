# Scan chains by location, after the first global placement
#
# The chains split the scan flops into scan_chain_count bands by y, equal in
# flop count. Each chain runs east through the south half of its band and back
# west through the north half, so it starts and ends near its ports on the west
# edge. The clk_cfg flops, which sit at the west end, close the chain whose band
# holds them, behind a lockup latch on the last clk_core flop's clock.
# A synchronizer's two stages stay next to each other in their chain, so the
# first stage feeds only the second.

set block [ord::get_db_block]

# Clock root of a register, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain, synchronizer pairs as one unit
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set units {clk_core {} clk_cfg {}}
set paired {}
dict for {name inst} $flops {
    if {[dict exists $paired $name]} continue
    set unit [list $inst]
    if {[regexp {^(.*)\.meta(\[\d+\])?(\$.*)$} $name -> prefix bit]} {
        set second ""
        dict for {other candidate} $flops {
            if {[string match "$prefix.q$bit\$*" $other]} {
                set second $candidate
                break
            }
        }
        if {$second eq ""} {
            error "scan: synchronizer stage $name has no second stage"
        }
        set unit [list $inst $second]
        dict set paired [$second getName] 1
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain ni {clk_core clk_cfg}} {
        error "scan: $name is clocked by $domain"
    }
    lassign [centre $inst] x y
    dict lappend units $domain [list $x $y $unit]
}

# Chain sizes, equal to within one flop
set core_units [lsort -integer -index 1 [dict get $units clk_core]]
set cfg_units [dict get $units clk_cfg]
set cfg_count 0
set cfg_y 0
foreach unit $cfg_units {
    incr cfg_count [llength [lindex $unit 2]]
    incr cfg_y [lindex $unit 1]
}
set total [expr {[dict size $flops]}]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
}

# Band of the clk_cfg flops, by their mean y against the core flops' quantiles
set cfg_chain -1
if {$cfg_count} {
    set mean_y [expr {$cfg_y / [llength $cfg_units]}]
    set below 0
    foreach unit $core_units {
        if {[lindex $unit 1] < $mean_y} {
            incr below [llength [lindex $unit 2]]
        }
    }
    set cfg_chain [expr {min($scan_chain_count - 1, $below * $scan_chain_count / ($total - $cfg_count))}]
    lset sizes $cfg_chain [expr {[lindex $sizes $cfg_chain] - $cfg_count}]
}

# Bands, cut between units
set bands {}
set band {}
set filled 0
set target [lindex $sizes 0]
set chain 0
foreach unit $core_units {
    if {$filled >= $target && $chain < $scan_chain_count - 1} {
        lappend bands $band
        set band {}
        incr chain
        incr target [lindex $sizes $chain]
    }
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
}
lappend bands $band

# Scan ports, matched to the bands from south to north
proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend ports [list $chain [port_y "scan_in\[$chain\]"]]
}
set ports [lsort -integer -index 1 $ports]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL drives scan_out with a constant, so the constant's buffer and tie go.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getITermCount] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        if {$net ne "NULL" && [$net getITermCount] > 1} break
    }
}

# Stitching
set lockup_master [[ord::get_db] findMaster $lockup_latch]
set lengths {}
for {set rank 0} {$rank < $scan_chain_count} {incr rank} {
    set chain [lindex $ports $rank 0]
    set band [lindex $bands $rank]
    set middle [lindex $band [expr {[llength $band] / 2}] 1]
    set out {}
    set back {}
    foreach unit $band {
        if {[lindex $unit 1] < $middle} {
            lappend out $unit
        } else {
            lappend back $unit
        }
    }
    set order [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]]
    set sequence {}
    foreach unit $order {
        lappend sequence {*}[lindex $unit 2]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $sequence {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set length [llength $sequence]

    # The clk_cfg flops close this chain behind a latch that opens on the low phase
    # of the clk_core flop before it, which holds the shifted bit for half a cycle.
    if {$rank == $cfg_chain} {
        set last [lindex $sequence end]
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup]
        [$latch findITerm Q] connect $previous
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set cfg_order {}
        foreach unit [lsort -integer -decreasing -index 1 $cfg_units] {
            lappend cfg_order {*}[lindex $unit 2]
        }
        foreach flop $cfg_order {
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
        }
        incr length [llength $cfg_order]
        puts "scan: chain $chain ends with $cfg_count clk_cfg flops behind scan_lockup_latch"
    }

    free_output_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    lappend lengths $length
}
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $flops] in all"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan: chains differ by more than one flop"
}
