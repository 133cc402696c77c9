# Release 4.0: release 3.0's open.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. speed open.tcl]
