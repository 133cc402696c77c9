# Release 4.2: release 4.1's open.tcl as it stands
source [file join [file dirname [file normalize [info script]]] .. release_4_1 open.tcl]
