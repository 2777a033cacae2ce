source flow/setup.tcl
load_design detail
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
check_supplies
check_macros

# Checks of the routed design
check_wiring
drt::check_drc -output_file $stage_dir/drc.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
save_design
