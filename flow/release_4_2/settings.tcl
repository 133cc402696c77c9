# Release 4.2: release 4.1's settings, with hclk's clock tree placed by its sinks
source [file join [file dirname [file normalize [info script]]] .. release_4_1 settings.tcl]

# Repair
# Release 4.2's placement left hrdata[22] driven by an inverter, so repair gave it a port buffer, and the net between
# them kept the port's name. Sign-off read that DEF net as the port: two drivers and a loop through the buffer.
set port_buffer_rename 1

# Clock trees
# hclk's top buffer goes to the middle of its sinks, and the groups above the leaves of hclk and clk_ncr are bounded
# like the leaf groups (trees.tcl). Nearly three quarters of hclk's sinks are bus port registers, so their mean
# follows the upper levels of the tree. clk_ncr's latest sinks, the start queue's storage, hung behind level-one
# buffers up to 560 um from their leaves.
set clock_root_weighted {hclk}
set clock_branch_span {hclk 300 clk_ncr 300}

# Gates of four or five flops (the status and time transfers' destinations) were hclk's latest sinks as leaves, so
# those that drive bus port registers join one level higher. clk_fe's port gate joins at its own level again: lifted,
# its 16 registers came 0.10 ns early of release 1.2's whenever the global routes gave the gate no pad, which turned
# on a few ps of the gate's estimate. At its own level that pad moves their mean between about -0.05 and +0.06 ns.
set clock_port_lift {hclk {h*}}

# Scan clock
# clk_core's SRAM clock pins are advanced, so its registers sit high in its own range: in shift its mean lay 0.39 ns
# above its earliest sink and 0.16 ns below its latest. The other domains are narrower and fit inside that range
# when their means sit about 0.1 ns below clk_core's, so their scan pads stop that much short. This replaces release
# 3.0's offset for hclk alone, which was set when hclk's gated registers were clk_scan's latest sinks. On release
# 4.1's layout they were its earliest.
set clock_scan_offsets {hclk 0.10 clk_fe 0.10 clk_ncr 0.10}
