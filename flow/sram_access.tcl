source flow/setup.tcl
load_design power

# SRAM pin access
# The turned SRAMs' M4 pins must be reachable under the M5 straps. The router's
# access search runs on the SRAMs alone, since the cells are not placed yet.
set_routing_layers -signal [join $signal_layers -]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
pin_access
