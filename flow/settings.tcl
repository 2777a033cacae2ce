# Layout settings by stage; lengths in um

# Floorplan
set utilization      0.54
set aspect_ratio     5.0
set core_margin      1.08
set site_width       0.054
set row_height       0.27
# Standard-cell area grows from the scan netlist to the legal placement by the
# placer's sizing and buffers, repair_design and the scan chains: 3.5% on the
# first full netlist (14,013 to 14,498 um2), with which the core is sized.
set placement_growth 0.035
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set sram_master      fakeram_256x128
set sram_halo        2.0
# A row shorter than 14 um beside a macro gets no taps, so a channel holds 14 um
# of rows within the halos.
set sram_channel     18.0
set sram_y_step      2.16
set column_density   65
set signal_layers    {M2 M7}
set pin_layers       {M4 M5}

# Cells that repair and placement may not use, as in synthesis
set dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFLQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# Scan swap, each flop to its scan twin
set scan_swap {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Scan chains, stitched after global placement
set scan_chain_count 16
set lockup_latch     DLLx1_ASAP7_75t_L

# Power grid
set supply_pin_layer M9
set rail_width       0.018
set m5_strap         {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set m6_strap         {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
# M7 straps are centred under the M9 straps.
set m7_strap         {width 0.288 spacing 2.912 pitch 10.8 offset 2.0}
set m8_strap         {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap         {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set sram_strap       {width 0.12 spacing 0.264 pitch 2.304 offset 1.0}
# The V6 bars keep the layout deck's 45 nm cut spacing, where the technology LEF
# allows 34 nm.
set v6_cut_pitch     {0.34 0.08}
set v8_cut_pitch     0.114

# Global placement
set place_density    0.60

# Clock tree
# The tree's cells are SLVT. Its 11 to 13 levels carry the clock 518 um from the
# west pin to the far end, and in LVT that took up to 436 ps, of which 10% is
# lost again to the early and late derates between any two registers.
set clock_wire_layer  M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_ndr         full
set clock_skew        30
set clock_latency_step 20
set hold_margin       10

# Routing
set clock_layers       {M5 M7}
set routing_adjustment {M2 0.5 M3 0.3 M4-M7 0.15}

# Fill
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
