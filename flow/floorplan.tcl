source flow/setup.tcl
load_design synth
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the netlist
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_swap $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap $name]]
        set swap_area [expr {$swap_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Outline
# The core holds the SRAMs, the taps and the cells after the scan swap and the growth
# in placement, at the target utilization. The taps are counted on a first outline
# without them.
proc make_outline {area} {
    global aspect_ratio core_margin row_height site_width core_width core_height
    set a $aspect_ratio
    set m $core_margin
    # die width = aspect x die height: a h^2 + 2m(a - 1) h = area
    set b [expr {2.0 * $m * ($a - 1.0)}]
    set height [expr {(sqrt($b * $b + 4.0 * $a * $area) - $b) / (2.0 * $a)}]
    set core_height [expr {round($height / $row_height) * $row_height}]
    set width [expr {$a * ($core_height + 2.0 * $m) - 2.0 * $m}]
    set core_width [expr {round($width / $site_width) * $site_width}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$core_width + 2.0 * $m}] [expr {$core_height + 2.0 * $m}]] \
        -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
}
proc tap_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}
proc remove_taps {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        }
    }
}
set std_area [expr {($cell_area + $swap_area) * (1.0 + $placement_growth)}]
make_outline [expr {($std_area + $macro_area) / $utilization}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set taps [tap_area]
remove_taps
make_outline [expr {($std_area + $macro_area + $taps) / $utilization}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, SRAMs %.1f um2" $cell_area $swap_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# SRAMs
# The SRAMs stand upright, since their 24 nm M4 pins are reached only by an M4
# wire in its own direction: turned on their side, no pin has an access point.
# They stand side by side at the two ends of the die, centred in its height, so
# the rows above and below them link the ends with the middle. Slots 0 and 1 lie
# west of the centre column, mirrored so that their pins face east, and slots 2
# and 3 east of it, pins facing west. Each SRAM has a channel of rows in front
# of its pins for its wrapper registers, and the register port and the west-edge
# ports get one more channel at the west edge.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {u_slot[^0-9.]*(\d)} $name -> slot]} {
        error "floorplan: SRAM $name names no slot"
    }
    if {[string match *u_num* $name]} {
        set kind num
    } elseif {[string match *u_est* $name]} {
        set kind est
    } else {
        error "floorplan: SRAM $name is neither a numerator nor an estimate memory"
    }
    dict set srams $slot $kind $inst
}
if {[dict size $srams] != 4} {
    error "floorplan: expected SRAMs of slots 0 to 3, found [lsort [dict keys $srams]]"
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

# The SRAMs' y is a multiple of both the row height and the M4 pitch, which puts
# every pin on an M4 track.
set sram_y [on_grid [expr {$core_bottom + ($core_height - $sram_height) / 2.0}] $sram_y_step]
set x [expr {$core_left + $sram_channel}]
foreach slot {0 1} {
    foreach kind {est num} {
        set inst [dict get $srams $slot $kind]
        place_macro -macro_name [$inst getName] -location [list [on_grid $x $site_width] $sram_y] -orientation MY -exact
        set x [expr {$x + $sram_width + $sram_channel}]
    }
}
set column_left $x
set x [expr {$core_right - $sram_width}]
foreach slot {3 2} {
    foreach kind {est num} {
        set inst [dict get $srams $slot $kind]
        place_macro -macro_name [$inst getName] -location [list [on_grid $x $site_width] $sram_y] -orientation R0 -exact
        set x [expr {$x - $sram_width - $sram_channel}]
    }
}
set column_right [expr {$x + $sram_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Centre column
# It runs between the channels in front of slot 1's and slot 2's SRAMs.
set column_middle [expr {($column_left + $column_right) / 2.0}]
puts [format "floorplan: SRAMs at y %.2f, centre column x %.2f to %.2f" $sram_y $column_left $column_right]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Centre column density
# The drain, IDFT and demapper gather under the LLR pins; a partial blockage keeps
# the column's density down so that its routes fit.
create_blockage -region [list $column_left $core_bottom $column_right $core_top] -max_density $column_density

# Pins by interface
proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $pattern"
    }
    return $names
}
proc edge_span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}
set column_width [expr {$column_right - $column_left}]
set llr_half [expr {0.15 * $column_width}]
set_io_pin_constraint -region [edge_span top [expr {$column_middle - $llr_half}] [expr {$column_middle + $llr_half}]] \
    -pin_names [port_names llr_*]
set_io_pin_constraint -region [edge_span top $column_left [expr {$column_middle - $llr_half}]] \
    -pin_names [port_names ctx_ld_*]
set_io_pin_constraint -region [edge_span top [expr {$column_middle + $llr_half}] $column_right] \
    -pin_names [port_names ctx_st_*]
set_io_pin_constraint -region [edge_span bottom $column_left $column_right] \
    -pin_names [port_names elem_*]
set west_ports [concat [port_names cfg_*] [port_names clk_*] [port_names rst_*] [port_names scan_*] [port_names test_mode]]
set_io_pin_constraint -region [edge_span left $core_bottom $core_top] -pin_names $west_ports
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# Report
set tap_total [tap_area]
puts [format "floorplan: taps %.1f um2, utilization after placement %.1f%%" $tap_total \
    [expr {100.0 * ($std_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
save_design
