# Hand-off views of the routed block, one kind of view a session

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$design.odb

# Obstruction lines of a LEF abstract, by layer
proc obstructions {lef} {
    set file [open $lef]
    regexp {\n  OBS\n(.*?)\n  END\n} [read $file] -> body
    close $file
    set layers {}
    foreach line [split $body \n] {
        regexp {^\s*LAYER (\S+)} $line -> layer
        dict lappend layers $layer $line
    }
    return $layers
}

proc read_constraints {mode sdc} {
    set ::clock_tree_built 1
    set ::env(SDC_MODE) $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

switch $view {
    abstract {
        # Abstract: the signal layers up to M7 are blocked whole, while M8 and M9 keep
        # the mesh's straps, so that the top may route between them.
        write_abstract_lef -bloat_occupied_layers $views_dir/logs/$design.blocked.lef
        write_abstract_lef $views_dir/logs/$design.shapes.lef
        set blocked [obstructions $views_dir/logs/$design.blocked.lef]
        set shapes [obstructions $views_dir/logs/$design.shapes.lef]
        set lines {}
        set open_layers {M8 M9}
        foreach layer [dict keys $blocked] {
            lappend lines {*}[dict get [expr {$layer in $open_layers ? $shapes : $blocked}] $layer]
        }
        set file [open $views_dir/logs/$design.blocked.lef]
        set text [read $file]
        close $file
        regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $lines \n]\n  END\n" text
        set file [open $views_dir/$design.lef w]
        puts -nonewline $file $text
        close $file

        # Fill, decap and tap cells carry no signal, so the netlist leaves them out.
        write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views_dir/$design.v
    }
    func -
    shift {
        read_constraints $view $::env(SDC)
        write_sdc $views_dir/$design.$view.sdc
    }
    default {
        # Parasitics of the corner
        extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
        write_spef $views_dir/${design}_$view.spef
        read_spef $views_dir/${design}_$view.spef

        # Timing model in functional mode. The ports' driving cell would be counted
        # into every arc, and the block's neighbours drive it in the top anyway, so
        # the model is written from the constraints without set_driving_cell.
        set sdc_file [open $::env(SDC)]
        set sdc [read $sdc_file]
        close $sdc_file
        regsub -all -line {^\s*set_driving_cell\M.*$} $sdc {} sdc
        set model_sdc $views_dir/logs/${design}_$view.model.sdc
        set model_file [open $model_sdc w]
        puts -nonewline $model_file $sdc
        close $model_file
        read_constraints func $model_sdc
        write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib

        # Clock to the LLR outputs in the layout, against which the model is checked.
        # The model holds no derates, so they are taken off here too.
        unset_timing_derate
        set llr_outputs [get_ports {llr_valid llr_data[*]}]
        set report [open $views_dir/logs/${design}_$view.llr.rpt w]
        foreach side {max min} {
            with_output_to_variable paths {
                report_checks -path_delay $side -from [get_clocks clk_core] -to $llr_outputs -format end \
                    -group_path_count 100 -endpoint_path_count 1 -digits 2
            }
            puts $report "VIEWS-[string toupper $side]\n$paths"
        }
        close $report
    }
}
