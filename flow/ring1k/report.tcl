# Release 4.0: release 3.0's report.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. speed report.tcl]
