# Release 2.2: release 2.0's settings, with the trees retuned for the new gates
source [file join [file dirname [file normalize [info script]]] .. gated settings.tcl]

# Clock trees
# Buffers one level above the leaves drive a few leaves and gates close by, so sg13g2_buf_8 serves there at about
# half the internal power of sg13g2_buf_16. Levels above them keep buf_16, since their nets span the die.
set clock_branch_buffer sg13g2_buf_8

# Two pads ahead of clk_core's mux. With one, the gated decoder link put clk_core's port registers 0.127 ns early of
# release 1.2's at the slow corner. The gated hclk queue and handshake halves came 0.131 ns late with release 2.0's
# targets, and the descriptor queue's gates pushed clk_fe late, so both targets come down.
set clock_root_pads {clk_core 2}
set clock_balance_targets {clk_core 2.350 clk_fe 1.301 hclk 1.394 clk_ncr 1.470}
set clock_route_targets {clk_core 2.365 clk_fe 1.471 hclk 1.466 clk_ncr 1.453}
