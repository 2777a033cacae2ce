source flow/setup.tcl
load_design place
load_constraints

set block [ord::get_db_block]

# Clock wires
# The trees are routed on M5 and above, which the platform's average wire
# overstates by more than half.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked apart from
# the wrapper registers next to them. Their clock pins leave the net for the
# build and then join the leaf net that clocks the most registers near them.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew

proc nearest_leaf {iterm root} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {round($::clock_leaf_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set round 0} {$round < 4} {incr round} {
        set votes [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            lassign [$inst getLocation] fx fy
            if {abs($fx - $x) + abs($fy - $y) > $reach} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
            dict incr votes $net
        }
        if {[dict size $votes]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        set reach [expr {2 * $reach}]
    }
    error "cts: no register clock net near [[$iterm getInst] getName]"
}
foreach pair $sram_clocks {
    lassign $pair iterm root
    set leaf [nearest_leaf $iterm $root]
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName] clocked from [$leaf getName]"
}
connect_supplies
detailed_placement

# Timing behind the tree
# The constraints are read again with the tree built, so that port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -skip_remap -copy_registers off
repair_timing -hold -hold_margin $hold_margin -copy_registers off
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
connect_supplies
check_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
save_design
