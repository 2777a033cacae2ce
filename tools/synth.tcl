# Synthesis of pusch_rx with gatesyn
#
# Inputs come from the environment, which tools.mk sets: TOP, RTL_FILES, SDC,
# LIB_FILES (cells first, macros last), LEF_FILES, THREADS, NETLIST, STAGES, REPORTS.

set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(LEF_FILES)

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which the scan swap turns into SDFH.
# Scan flops come only from the scan swap, after the floorplan.
# The smallest ASAP7 sizes (xp, x1p) crowd the pins, as in the platform's own list.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFLQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# Register rules
# Registers keep their names and values, so that the RTL check and equivalence pair them.
# A register with more than 16 readers gets copies, each near its share of the
# readers, so that none drives more than the specification's 24 loads after
# placement. Copies of registers without a reset may power up unlike their source,
# which -unreset allows; they agree once written.
set_design_rules -same_polarity
set_register_policy -unreset keep
set_register_copies -max_fanout 16
set_keep_registers

# Design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $::env(STAGES)

report_results
report_cell_usage
report_checks -path_count 10 -format end
report_checks -path_count 3
write_netlist $::env(NETLIST)

# Hints for equivalence, with the netlist before the register copies
write_hints [file dirname $::env(NETLIST)]/hints
