# Release 4.1: release 4.0's report.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. ring1k report.tcl]
