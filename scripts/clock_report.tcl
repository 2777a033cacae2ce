# Clock insertion delay and skew of the routed design at one corner, on wires
# extracted here. One corner is loaded per session, since with several loaded a
# clock's latency mixes their delays.

foreach name {CLOCK_DESIGN CLOCK_CORNER CLOCK_LIB_FILES LEF_FILES SDC PLATFORM} {
    if {![info exists ::env($name)]} {
        error "clock_report: $name is not set"
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
set design $::env(CLOCK_DESIGN)
if {![file readable $design]} {
    error "clock_report: cannot read $design"
}
# A routed database, or a netlist without wires for the check's own bad input
set routed [string match *.odb $design]
if {$routed} {
    read_db $design
} else {
    read_verilog $design
    link_design $::env(CLOCK_TOP)
}

# Functional constraints, propagated clocks, extracted wires
set ::env(SDC_MODE) func
if {[info exists ::env(CLOCK_SDC)]} {
    read_sdc $::env(CLOCK_SDC)
} else {
    read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
}

# Insertion by branch
# Every sink of clk_core's network is reached from the port through buffers,
# inverters and clock gates. Each sink is put in a branch by its kind (SRAM
# clock pin, register behind a clock gate, register on the free tree, the clock
# gates' own clock pins) and by where it lies (the SRAM block at the west end,
# the centre column, the SRAM block at the east end), and its depth is the
# number of cells between it and the port.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks {}
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth gated
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {[string match ICG* $name]} {
                lappend sinks [list $iterm gate $depth $gated]
                lappend queue [list [lindex $outputs 0] [expr {$depth + 1}] 1]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && [llength $outputs] == 1} {
                lappend queue [list [lindex $outputs 0] [expr {$depth + 1}] $gated]
            } elseif {[$master isBlock]} {
                lappend sinks [list $iterm sram $depth $gated]
            } else {
                lappend sinks [list $iterm [expr {$gated ? "gated" : "free"}] $depth $gated]
            }
        }
    }
    return $sinks
}

proc sram_ends {} {
    global sram_master sram_channel
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west {}
    set east {}
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        set low [expr {[$box xMin] / double($dbu)}]
        set high [expr {[$box xMax] / double($dbu)}]
        if {$high < $middle} {
            lappend west $high
        } else {
            lappend east $low
        }
    }
    if {![llength $west] || ![llength $east]} {
        error "clock_report: no SRAMs at both ends"
    }
    list [expr {[tcl::mathfunc::max {*}$west] + $sram_channel}] [expr {[tcl::mathfunc::min {*}$east] - $sram_channel}]
}

proc report_branches {port} {
    lassign [sram_ends] column_left column_right
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set branches {}
    set missing 0
    foreach sink [clock_sinks $port] {
        lassign $sink iterm kind depth gated
        set inst [$iterm getInst]
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            incr missing
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
        if {$x < $column_left} {
            set region west
        } elseif {$x > $column_right} {
            set region east
        } else {
            set region centre
        }
        dict lappend branches "$kind $region" [list $arrival $depth $early]
    }
    if {$missing || ![dict size $branches]} {
        error "clock_report: $missing sinks of $port not found by the timer"
    }
    puts [format "clock_report: %s branches, column x %.1f to %.1f" $port $column_left $column_right]
    puts [format "%-14s %6s %8s %8s %8s %8s %6s" branch sinks min mean max spread depth]
    set all {}
    set all_early {}
    foreach branch [lsort [dict keys $branches]] {
        set arrivals {}
        set depths {}
        foreach entry [dict get $branches $branch] {
            lappend arrivals [lindex $entry 0]
            lappend depths [lindex $entry 1]
            if {![string match "gate *" $branch]} {
                lappend all_early [lindex $entry 2]
            }
        }
        if {![string match "gate *" $branch]} {
            lappend all {*}$arrivals
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %3d-%d" $branch [llength $arrivals] $low $mean $high \
            [expr {$high - $low}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock_report: %s sinks %.1f to %.1f ps, spread %.1f ps" $port $low $high [expr {$high - $low}]]
    set earliest [tcl::mathfunc::min {*}$all_early]
    puts [format "clock_report: %s earliest early arrival %.1f ps, to the latest late %.1f ps" $port $earliest [expr {$high - $earliest}]]
}

set corner $::env(CLOCK_CORNER)
foreach clock {clk_core clk_cfg} {
    with_output_to_variable latency {report_clock_latency -clock $clock -digits 2}
    with_output_to_variable skew {report_clock_skew -clock $clock -setup -digits 2}
    puts "clock_report: $clock at $corner"
    puts $latency
    puts $skew
    # A report without figures means the clock reached no sink
    if {![regexp {[0-9]+\.[0-9]+} $latency] || ![regexp {[0-9]+\.[0-9]+} $skew]} {
        error "clock_report: no latency or skew figures for $clock at $corner"
    }
}
if {$routed} {
    source flow/settings.tcl
    report_branches clk_core
}
puts "clock_report: done at $corner"
