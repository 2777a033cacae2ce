# Clock insertion delay and skew of the routed design at one corner, on wires
# extracted here. One corner is loaded per session, since with several loaded a
# clock's latency mixes their delays.

foreach name {CLOCK_DESIGN CLOCK_CORNER CLOCK_LIB_FILES LEF_FILES SDC PLATFORM} {
    if {![info exists ::env($name)]} {
        error "clock_report: $name is not set"
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
set design $::env(CLOCK_DESIGN)
if {![file readable $design]} {
    error "clock_report: cannot read $design"
}
# A routed database, or a netlist without wires for the check's own bad input
set routed [string match *.odb $design]
if {$routed} {
    read_db $design
} else {
    read_verilog $design
    link_design $::env(CLOCK_TOP)
}

# Functional constraints, propagated clocks, extracted wires
set ::env(SDC_MODE) func
if {[info exists ::env(CLOCK_SDC)]} {
    read_sdc $::env(CLOCK_SDC)
} else {
    read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
}

set corner $::env(CLOCK_CORNER)
foreach clock {clk_core clk_cfg} {
    with_output_to_variable latency {report_clock_latency -clock $clock -digits 2}
    with_output_to_variable skew {report_clock_skew -clock $clock -setup -digits 2}
    puts "clock_report: $clock at $corner"
    puts $latency
    puts $skew
    # A report without figures means the clock reached no sink
    if {![regexp {[0-9]+\.[0-9]+} $latency] || ![regexp {[0-9]+\.[0-9]+} $skew]} {
        error "clock_report: no latency or skew figures for $clock at $corner"
    }
}
puts "clock_report: done at $corner"
