# Release 3.0: release 2.2's report.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. power report.tcl]
