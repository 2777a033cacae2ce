# Timing of a routed design in the sign-off modes, with the parasitics read for each corner

# Modes and scenes
# The session's two corners become the scenes of the functional mode, and scan
# shift gets a scene at each corner of its own.
set scenes {
    slow       func  SS
    fast       func  FF
    shift_slow shift SS
    shift_fast shift FF
}

proc load_modes {} {
    global platform
    set ::clock_tree_built 1
    foreach mode {func shift} {
        set_mode $mode
        set ::env(SDC_MODE) $mode
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
    }
    define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode func
    source $platform/setRC.tcl
}

# Parasitics
# Each scene reads the extracted SPEF for itself, as sign-off reads it for each
# corner in a session of its own.
proc extract_corners {spef} {
    global platform scenes
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach {scene mode corner} $scenes {
        read_spef -corner $scene $spef
    }
}

# Worst setup and hold slack of each mode and corner, in ps
proc report_corners {label} {
    global scenes
    foreach {scene mode corner} $scenes {
        set slacks {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            lappend slacks [format %.1f [get_property $path slack]]
        }
        puts [format "%s: %-5s %s setup %8s hold %8s" $label $mode $corner {*}$slacks]
    }
}

# Path reports of each mode, setup at the slow corner and hold at the fast one
proc write_timing_reports {directory} {
    foreach mode {func shift} {
        set slow [expr {$mode eq "func" ? "slow" : "shift_slow"}]
        set fast [expr {$mode eq "func" ? "fast" : "shift_fast"}]
        report_checks -path_delay max -scenes $slow -group_path_count 20 -format end > $directory/endpoints_$mode.rpt
        report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {fanout capacitance slew} > $directory/paths_$mode.rpt
        report_checks -path_delay min -scenes $fast -group_path_count 20 -format end > $directory/hold_endpoints_$mode.rpt
        report_checks -path_delay min -scenes $fast -group_path_count 5 > $directory/hold_$mode.rpt
    }
}
