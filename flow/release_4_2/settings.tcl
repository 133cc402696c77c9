# Release 4.2: release 4.1's settings, with hclk's clock tree placed by its sinks
source [file join [file dirname [file normalize [info script]]] .. release_4_1 settings.tcl]

# Clock trees
# hclk's top buffer goes to the middle of its sinks, and its branch groups are bounded like its leaf groups
# (trees.tcl). Three quarters of hclk's sinks are bus port registers, so their mean follows the tree's latest branch.
set clock_root_weighted {hclk}
set clock_branch_span {hclk 300}

# The status and time transfers' destination registers stand behind gates of four or five flops each, which as
# leaves came 0.2 to 0.3 ns after hclk's other sinks, so those gates join one level higher. clk_fe's port gate joins
# at its own level again: lifted, its 16 registers came 0.10 ns early of release 1.2's unless the global routes gave
# it a pad, and whether they did turned on a few ps of the gate's estimate.
set clock_port_lift {hclk {h*}}

# Scan clock
# Release 3.0 stopped hclk's scan pads short because its gated registers were clk_scan's latest sinks in shift. On
# release 4.1's layout hclk held clk_scan's earliest sinks instead, so every domain is padded to the same mean.
set clock_scan_offsets {}
