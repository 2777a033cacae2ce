# Layout settings that break the floorplan targets, for the check's own failing run

source flow/settings.tcl

set utilization      0.60
set aspect_ratio     4.0
set signal_layers    {M1 M9}
set supply_pin_layer M8
set column_density   80
