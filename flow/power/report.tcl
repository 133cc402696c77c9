# Release 2.2: release 1.0's report.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. report.tcl]
