source flow/setup.tcl
load_design place
load_constraints

# Clock wires
# The trees are routed on M5 and above, which the platform's average wire
# overstates by more than half.
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# The SRAMs' clock pins stay sinks of clk_core's tree, which balances them with
# the wrapper registers beside them (within 11 ps).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew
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
