# Timing ECO on the detailed-routed design

source flow/setup.tcl
source flow/timing.tcl
# The ECO keeps one thread count whatever the make call gives, so that a rerun
# adds the same cells and lays the same wires.
set_thread_count 4
load_design detail
load_modes
set block [ord::get_db_block]

# Timing of the routed design
extract_corners $stage_dir/detail.spef
report_corners "eco: before"

# Design before repair
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Repair
# Setup is repaired to 0 and hold to the flow's hold margin. On the layout of run
# 004 this session's reading was 10 ps below sign-off's for setup at SS, and up to
# 5 ps above it for hold, so the hold margin covers twice that gap. Cells that
# stand in the routed rows are neither moved nor taken out.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
# Every mode holds test_mode constant, so no repair sees the slew of its net from
# the west pin to the reset synchronizers; it is let free for the electrical
# repair alone, on the routed wires.
set_mode func
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -skip_remap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again -copy_registers off
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves \
    -skip_placing_again -copy_registers off

# New and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        dict set changed $name "added $master"
    } elseif {[dict get $masters $name] ne $master} {
        dict set changed $name "resized [dict get $masters $name] to $master"
    }
}
set report [open $stage_dir/changes.rpt w]
dict for {name change} $changed {
    puts $report "$name $change"
}
close $report
puts "eco: [llength [lsearch -all [dict values $changed] added*]] cells added,\
    [llength [lsearch -all [dict values $changed] resized*]] resized"

# Legal rows
# Every other cell is locked while the new and resized ones find their sites.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
connect_supplies
check_supplies

# Wires of the touched nets
# A net whose pins changed, moved or were resized is routed again from scratch.
set touched [dict create]
dict for {name change} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Incremental route
global_route -end_incremental
set drc_report $stage_dir/drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the ECO's route leaves violations, see $drc_report"
}
save_design

# Timing after repair
# The database is written ahead of the extraction, which drops the router's patches.
extract_corners $stage_dir/eco.spef
report_corners "eco: after"
write_timing_reports $stage_dir
