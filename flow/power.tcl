source flow/setup.tcl
load_design floorplan
load_constraints

# Supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5, M6 and M7 straps tie them to the M8 and M9
# mesh, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, and a stack from M6 straight to M9 is blocked
# wherever it lands within 1 um of a wide M8 strap, as three in five did. M7 straps
# under the M9 straps carry every M6 strap up to the mesh instead.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM grids
# The SRAMs' M4 supply stripes run east-west, 0.384 um apart and alternating
# between the nets, so M5 straps cross them with V4 cuts at every crossing. The
# straps keep 1 um from the pin edge, which leaves the pins open on M4.
foreach orientation {R0 MY} {
    define_pdn_grid -macro -cells $sram_master -orient $orientation -grid_over_pg_pins \
        -halo [list $sram_halo $sram_halo] -voltage_domains Core -name sram_$orientation
    add_pdn_stripe -grid sram_$orientation -layer M5 -width [dict get $sram_strap width] \
        -spacing [dict get $sram_strap spacing] -pitch [dict get $sram_strap pitch] -offset [dict get $sram_strap offset]
    add_pdn_connect -grid sram_$orientation -layers {M4 M5}
    add_pdn_connect -grid sram_$orientation -layers {M5 M6}
}

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# Grid checks
# Every supply shape, the SRAMs' pins among them, must join the M9 pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}
save_design
