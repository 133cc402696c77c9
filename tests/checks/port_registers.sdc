# Clock and decoder link of the port-register test design
create_clock -name clk_core -period 8.510 [get_ports clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]
set_input_delay -clock clk_core 4.300 [get_ports dec_ready]
set_output_delay -clock clk_core 4.300 [get_ports dec_valid]
