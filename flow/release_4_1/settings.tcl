# Release 4.1: release 4.0's settings, with each domain's reset trees padded to one release
source [file join [file dirname [file normalize [info script]]] .. ring1k settings.tcl]

# Reset release
# Release 4.0 released clk_core's four reset trees from 3.61 to 4.81 ns at the slow corner, 1.20 ns apart, while
# no tree spread more than 0.45 ns on its own. The early end was a shallow crossing tree and the late end the status
# source reset's three pins behind repair's buffers, so on the global routes each tree is padded up to its domain's
# latest release, which leaves a domain about its widest tree plus one pad apart (0.45 + 0.12 ns). One sg13g2_buf_1
# with one load takes 0.10 to 0.11 ns at the slow corner, so pads are counted at 0.12 ns and stop short of the target.
set reset_pad_buffer sg13g2_buf_1
set reset_pad_delay 0.12
set reset_balance_rounds 4
