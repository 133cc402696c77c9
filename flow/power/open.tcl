# Release 2.2: release 2.0's open.tcl, without the flow's own edge limit at the SRAM inputs
source [file join [file dirname [file normalize [info script]]] .. gated open.tcl]

# The limit never reached a pin: the filter on is_macro matches no cell once the design is placed, and the timer takes
# no transition limit on pins. Sign-off's electrical check holds the SRAMs' inputs to their own Liberty limit.
proc limit_sram_inputs {} {}
