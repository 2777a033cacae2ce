# pusch_rx constraints, in ps and fF

# Mode
# Sign-off names func or shift. Synthesis and layout use implement, which is func
# with scan_en left free, so that the scan shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift implement}} {
    error "pusch_rx.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
    set core_period 10000.0
    set cfg_period 10000.0
} else {
    set core_period 888.9
    set cfg_period 4000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional operation holds scan_en and test_mode low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Scan shift holds scan_en and test_mode high, so the reset synchronizers are bypassed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}
# Outside shift test_mode is low; layout also keeps the reset bypass out of its paths.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports test_mode]
}

# test_mode is constant in every mode, so its input delay is nominal; it has one
# so that every input port is constrained.
set_input_delay -clock clk_core 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Element stream
set core [at_mean_arrival clk_core]
set elem_inputs [get_ports {elem_valid elem_data[*] elem_tag[*]}]
set elem_outputs [get_ports elem_ready]
set_input_delay {*}$core -max 320 $elem_inputs
set_input_delay {*}$core -min 0 $elem_inputs
set_output_delay {*}$core -max 320 $elem_outputs
set_output_delay {*}$core -min 0 $elem_outputs

# LLR output
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core -max 355 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# Context load and store
set ctx_inputs [get_ports {ctx_ld_valid ctx_ld_data[*] ctx_ld_last ctx_st_ready}]
set ctx_outputs [get_ports {ctx_ld_ready ctx_st_valid ctx_st_data[*] ctx_st_last}]
set_input_delay {*}$core -max 445 $ctx_inputs
set_input_delay {*}$core -min 0 $ctx_inputs
set_output_delay {*}$core -max 445 $ctx_outputs
set_output_delay {*}$core -min 0 $ctx_outputs

# Register port
set cfg [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg -max 1800 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 1800 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Scan ports
# The tester drives and samples scan data at 30% of the core period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Resets
set resets [get_ports {rst_core_n rst_cfg_n}]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max [expr {0.3 * $core_period}] $resets
    set_input_delay {*}$core -min 0 $resets
} else {
    # The pin resets are asynchronous, and each reaches only the first stage of its
    # synchronizers, which sample assertion and release alike (test_mode holds the
    # bypass shut). The pin may change at any time, so its input delay is nominal,
    # and two core periods bound the wire from the pin to each first stage.
    set_input_delay {*}$core 0 $resets
    set_max_delay -ignore_clock_latency [expr {2.0 * $core_period}] -from $resets
    # A synchronizer's first stage may go metastable anyway, so a hold check from
    # the pin means nothing.
    set_false_path -hold -from $resets
}
if {$mode eq "implement"} {
    # scan_en changes only between capture and shift, at the tester's 100 MHz, so
    # its wide tree is timed over the shift period and not a core period.
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
    # Only the test_mode bypass leads a pin reset to an output, and layout holds
    # test_mode low; synthesis, which keeps no case analysis, would else time it.
    set_false_path -from $resets -to [all_outputs]
}

# Clock domain crossing
if {$mode ne "shift"} {
    # The request and acknowledge levels cross through two-flop synchronizers, and
    # address, data and read data are held until the handshake completes. The receiver
    # reads a held value no sooner than two of its clock edges after the level that
    # qualifies it, so two core periods bound every crossing path.
    set crossing_bound [expr {2.0 * $core_period}]
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_cfg]
    # The receiving side never samples the crossing in the cycle it changes, so hold is void.
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}
