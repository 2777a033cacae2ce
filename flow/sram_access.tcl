source flow/setup.tcl
load_design place

# SRAM pin access
# The router's access search runs on the placed design, so every SRAM pin is on
# its real net. Pins of nets with one pin are skipped by the search, which is why
# it cannot run on the SRAMs alone.
set_routing_layers -signal [join $signal_layers -]
pin_access
