source flow/setup.tcl
load_design place
load_constraints

# Clock wires
# The trees are routed on M5 and above, which the platform's average wire
# overstates by more than half.
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# One tree from the west pin, whose top levels run along the core's centre line
# to the middle of the die and branch there to both SRAM ends and the column.
# The builder balances the branches behind the clock gates against the free
# registers only when it builds them together from the pin; built below a
# trunk of our own, each gate got a tree of its own and registers lay 495 ps
# apart. The SRAMs' clock pins stay sinks of the same tree as the wrapper
# registers beside them. Every clock net above the registers gets double width
# and spacing, so that routing adds less to the skew that the builder foresees.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew -apply_ndr $clock_ndr

# clk_cfg latency
# In scan shift and capture the tester drives both clocks in phase, so every path
# between the domains has to hold against the difference of the two trees. The
# small clk_cfg tree at the west end would come about 200 ps ahead of clk_core's,
# so buffers in series ahead of its root bring it to clk_core's mean latency.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
proc mean_latency {port} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq "" || [get_name [get_property $pin clocks]] ne $port} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}
estimate_parasitics -placement
set core_latency [mean_latency clk_core]
set port_net [[$block findBTerm clk_cfg] getNet]
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
for {set stage 0} {$stage < 16} {incr stage} {
    set cfg_latency [mean_latency clk_cfg]
    puts [format "cts: clk_core %.1f ps, clk_cfg %.1f ps after %d delay buffers" $core_latency $cfg_latency $stage]
    if {$core_latency - $cfg_latency < $clock_latency_step} break
    set root [lindex [$port_net getITerms] 0]
    set buffer [odb::dbInst_create $block $buffer_master clk_cfg_delay_$stage]
    set net [odb::dbNet_create $block clk_cfg_delayed_$stage]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$root getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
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
