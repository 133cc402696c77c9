# Release 3.0: release 2.2's open.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. power open.tcl]
