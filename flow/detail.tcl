source flow/setup.tcl
load_design route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Antennas
# The platform's technology has no antenna rules, so this finds nothing today; it
# stays so that a rule added there is judged.
check_antennas -report_file $stage_dir/antenna.rpt
save_design
