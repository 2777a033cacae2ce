# Clocks of the clock report's bad input
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
