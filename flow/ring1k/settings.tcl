# Release 4.0: release 3.0's settings at release 2.2's clocks, with three two-port 1024x32 ring macros
source [file join [file dirname [file normalize [info script]]] .. speed settings.tcl]

# Macros
set ring_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set grid_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# Floorplan
# The chip fixes the outline and pins of its blocks, and a smaller box would shrink the notch that holds the
# channelizer, so the outline stays release 1.2's. The smaller ring macros leave about 0.111 mm2 more of the L free
# and the start falls from 52% to about 47.5%, which the bounds of the earlier releases would stop on.
set start_utilization {0.45 0.51}

# SRAM clock pins
# The 1024x32's access takes about 0.9 ns more than the 512x32's, so B_CLK must come further ahead of the capture
# registers' clock. The ring macros join clk_core's tree one level higher than release 3.0's, and their pins are
# padded up to the domain's target less a larger advance (design plan, Release 4.0).
set clock_macro_level 3
set clock_macro_advance {clk_core 0.30}
