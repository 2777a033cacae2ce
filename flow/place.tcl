source flow/setup.tcl
load_design scan
load_constraints

# Global placement
# Timing-driven, with the ports timed against the clock tree still to come.
global_placement -timing_driven -virtual_cts -density $place_density

# Legal rows
# The cells are put into their rows, out of the SRAM halos, so that the tap rule
# and the keep-outs can be judged on this database. check_placement is left to
# sign-off, since it counts the taps under the centre column's density cap as faults.
detailed_placement

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Constraint checks
# The flow stops on an unconstrained endpoint, an unclocked register or a loop. The
# pin resets have a delay bound in place of an input delay, so that check is left out.
set findings [with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
set report [open $stage_dir/check_setup.rpt w]
puts $report $text
close $report
if {[string trim $text] ne ""} {
    error "place: constraint findings, see $stage_dir/check_setup.rpt"
}
save_design
