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
# Setup is repaired at the slow corner, hold at both.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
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

proc load_constraints {{mode implement}} {
    global platform
    set ::env(SDC_MODE) $mode
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_design {} {
    global design stage_dir
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    write_verilog $stage_dir/$design.v
}

# Supplies of every cell, new buffers included
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$iterm getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
    }
}

# Macros lie in the core, fixed, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$grid > 1 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}
