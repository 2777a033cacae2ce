source flow/setup.tcl
load_design scan
load_constraints

# Global placement
# Timing-driven, with the ports timed against the clock tree still to come. The
# centre column's partial blockage caps its density here.
global_placement -timing_driven -virtual_cts -density $place_density
write_db $stage_dir/global.odb

# Scan chains by location
source flow/scan_chains.tcl

# Electrical repair
# Every switching port gets a buffer of its own. scan_en and the other wide nets
# get their buffer trees here.
buffer_ports
estimate_parasitics -placement
# Layout holds test_mode low by case analysis, and the repair leaves a constant
# net alone; this one reaches the reset synchronizers across the die, so it is
# let free for the repair. It gets no buffer of its own at the port either.
unset_case_analysis [get_ports test_mode]
insert_buffer -net [get_nets test_mode] -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports test_mode]
connect_supplies

# Legal rows
# The column's cap has done its work once the cells are spread. The legalizer
# counts the fixed taps under any blockage as faults, so the blockage goes first.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
check_supplies
check_macros

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Constraint checks
# The flow stops on an input without an input delay, an unconstrained endpoint, an
# unclocked register or a loop.
set findings [with_output_to_variable text {
    check_setup -verbose -no_input_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
set report [open $stage_dir/check_setup.rpt w]
puts $report $text
close $report
if {[string trim $text] ne ""} {
    error "place: constraint findings, see $stage_dir/check_setup.rpt"
}
save_design
