# Release 4.1: release 4.0's open.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. ring1k open.tcl]
