# Release 2.0: release 1.0's settings, with the clock trees built for the gated netlist
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

# Clock trees
# A gate that drives its registers straight joins its parent as a leaf buffer does (flow/gated/trees.tcl). SRAM
# clock pins join two levels up. Leaves are sg13g2_buf_4, which drive eight registers within the leaf span at half
# the internal power of sg13g2_buf_8.
set clock_gate_levels 1
set clock_gate_direct 8
set clock_macro_level 2
set clock_leaf_buffer sg13g2_buf_4
# A pad drives one buffer or gate input beside it, so sg13g2_buf_2 serves at half the internal power of buf_4.
set clock_pad_buffer sg13g2_buf_2

# Latest arrival that balancing pads each domain up to at the slow corner, on placement and again on the global
# routes: release 1.0's, whose trees releases 1.1 and 1.2 keep, since the chip balances its own registers to the
# block's mean arrival. Sinks later than the target stay as they are. clk_core's targets are 0.05 ns earlier, and
# a pad ahead of its mux takes its mean back up, so that fewer branches need pads of their own.
set clock_balance_targets {clk_core 2.350 clk_fe 1.351 hclk 1.494 clk_ncr 1.470}
set clock_route_targets {clk_core 2.365 clk_fe 1.521 hclk 1.566 clk_ncr 1.453}
set clock_root_pads {clk_core 1}
