# Release 4.2: release 4.1's report.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. release_4_1 report.tcl]
