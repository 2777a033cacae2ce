source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
load_constraints shift
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Hold in scan shift and capture
# The tester runs both clocks together, so the paths between clk_cfg and clk_core,
# which the functional constraints time as a bounded crossing with no hold check,
# get their hold repaired here.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -copy_registers off
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
connect_supplies
check_supplies
report_worst_slack -min
save_design
