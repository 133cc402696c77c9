# Synthesis as in synth.tcl, and the netlist also written with the kept units as modules, for the functional ECO

source [file join [file dirname [info script]] synth.tcl]
write_netlist $out_dir/${top}_hier.v
