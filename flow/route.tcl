source flow/setup.tcl
load_design shift
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Global route
# Signals take M2 to M7. Nets of the clock trunks above the leaves keep to M5 and
# up, whose resistance is a third of the lower layers'.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $stage_dir/congestion.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -skip_remap -copy_registers off
repair_timing -hold -hold_margin $hold_margin -copy_registers off
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
connect_supplies
check_supplies
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
save_design
