# Session set-up shared by the layout stages

source flow/settings.tcl
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM)
set stage $::env(STAGE)
set stage_dir $flow_dir/$stage
set_thread_count $::env(THREADS)

# Technology and cells
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $dont_use

# Design, from synthesis or from the stage before
proc load_design {previous} {
    global design flow_dir
    if {$previous eq "synth"} {
        read_verilog $flow_dir/synth/$design.v
        link_design $design
    } else {
        read_db $flow_dir/$previous/$design.odb
    }
}

proc load_constraints {} {
    global platform
    set ::env(SDC_MODE) implement
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_design {} {
    global design stage_dir
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    write_verilog $stage_dir/$design.v
}
