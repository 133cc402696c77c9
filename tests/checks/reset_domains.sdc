# Clocks of the reset domain test design
create_clock -name clk_core -period 8.510 [get_ports clk_core]
create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -hold 0.050 [all_clocks]
