# Release 3.0: release 2.2's settings for the 133.3 MHz grade (clk_core at 7.5 ns)
source [file join [file dirname [file normalize [info script]]] .. power settings.tcl]

# SRAM clock pins
# The SRAMs' read paths into the capture registers bind at 7.5 ns: release 2.2's balancing pads each clk_core SRAM
# clock pin up to the domain's target, so that B_CLK comes 0.13 ns after the capture registers' clock, and the
# SRAM's clock to B_DOUT (6.96 ns, slow) and the scan flop's setup take the rest of the cycle. An SRAM clock pin is
# padded up to the domain's target less this advance instead. The advance lies in the window that the design plan
# derives (Clocks and modes, Release 3.0): at least the worst read slack with margin, and at most what the clock-tree
# check's 0.6 ns skew leaves against the domain's latest sink.
set clock_macro_advance {clk_core 0.20}
set clock_macro_pad_buffer sg13g2_buf_16

# clk_fe's port registers came 0.137 to 0.145 ns late of release 1.2's at the slow corner in the first layouts at
# 7.5 ns, with sg13g2_buf_16 one level above the leaves as well as with buf_8. The gates in front of them join one
# level higher, which takes a level-one buffer (about 0.2 ns) out of their path.
set clock_port_lift {clk_fe {fe_*}}

# In shift the SRAM clock pins are clk_scan's earliest sinks, and hclk's gated registers its latest: balancing the
# domains' means put hclk's status registers 0.67 ns after the SRAMs. hclk's pads in shift stop about 0.15 ns short
# of the other domains' mean, which keeps clk_scan's skew within 0.6 ns. Shift runs at 40 ns, so the domains need not
# meet exactly.
set clock_scan_offsets {hclk 0.15}
