# Clock of the skewed test design
create_clock -name clk_core -period 8.510 [get_ports clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
