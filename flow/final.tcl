source flow/setup.tcl
source flow/timing.tcl
load_design eco
load_modes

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

save_design

# Timing on extracted wires, in each mode at each corner
# The database is written ahead of the extraction, which drops the router's patches.
extract_corners $stage_dir/$design.spef
report_clock_skew
report_corners "final"
report_tns
write_timing_reports $stage_dir
