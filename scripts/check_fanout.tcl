# Register fanout after placement, held to the specification's limit of 24 loads.
# A buffered net counts every load of its buffer and inverter tree.

set limit 24
set excluded {^(u_rst_core|u_rst_cfg|u_rst_cfg_core)[./]}

# Design: a database, a DEF or a netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
    error "check_fanout: cannot read $design"
}
switch -glob -- $design {
    *.odb {
        read_db $design
    }
    *.def {
        read_def $design
    }
    *.v {
        read_verilog $design
        link_design $::env(CHECK_TOP)
    }
    default {
        error "check_fanout: $design is neither a database, a DEF nor a netlist"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_fanout: $design holds no design"
}

# Kinds of cell from their Liberty
set sequential [dict create]
set repeater [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} {
        continue
    }
    set cell [lindex $cells 0]
    dict set sequential $master [get_property $cell is_sequential]
    dict set repeater $master [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Loads of a net, through buffers and inverters
proc tree_loads {net} {
    set loads 0
    set repeaters 0
    set pending [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $::repeater $master] || ![dict get $::repeater $master]} {
                incr loads
                continue
            }
            incr repeaters
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] 1
                    lappend pending $next
                }
            }
        }
    }
    list $loads $repeaters
}

# Every register output
set rows {}
set registers 0
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sequential $master]} {
        # Only physical cells (taps, fill) may lack a timing model.
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend unknown "[$inst getName] ($master)"
                break
            }
        }
        continue
    }
    if {![dict get $sequential $master]} {
        continue
    }
    if {[regexp $excluded [$inst getName]]} {
        incr skipped
        continue
    }
    set outputs [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getName] in {Q QN} ? $iterm : [continue]}
    }]
    if {[llength $outputs]} {
        incr registers
    }
    foreach iterm $outputs {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [tree_loads [$iterm getNet]] loads repeaters
        lappend rows [list $loads $repeaters "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}
if {[llength $unknown]} {
    foreach name [lrange $unknown 0 9] {
        puts "check_fanout: no timing model for $name"
    }
    error "check_fanout: [llength $unknown] cells have no timing model"
}
if {$registers == 0} {
    error "check_fanout: $design holds no register"
}

# Report
set rows [lsort -integer -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr over
    }
}
puts "check_fanout: $design"
puts "check_fanout: $registers registers, [llength $rows] outputs in use, $skipped reset synchronizer flops left out"
puts [format "%6s %9s  %s" loads buffers output]
foreach row [lrange $rows 0 9] {
    lassign $row loads repeaters name
    puts [format "%6d %9d  %s" $loads $repeaters $name]
}

# Every output over the limit, for the RTL's copies
if {[info exists ::env(CHECK_REPORT)]} {
    set report [open $::env(CHECK_REPORT) w]
    foreach row $rows {
        if {[lindex $row 0] > $limit} {
            puts $report [join $row "\t"]
        }
    }
    close $report
}
if {$over} {
    puts "check_fanout: FAIL: $over register outputs drive more than $limit loads"
    exit 1
}
puts "check_fanout: PASS: no register output drives more than $limit loads"
