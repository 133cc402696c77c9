# Clock arrival at every register and macro clock pin, and reset release at every reset pin, for one corner

source [file join [file dirname [info script]] open_design.tcl]
set out [open $::env(CHECK_OUT) w]

# Clock sinks
# A two-port macro is a register of both its clocks, and lists both clock pins for each: keep those that the clock reaches.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $out [join [list sink $name [get_full_name $pin] $cell [get_property $pin arrival_max_rise]] \t]
    }
}

# Macros by query of the layout's block instances, with the input pins that the Liberty cell gives a clock-to-output
# arc or that a clock reaches. A master without a Liberty cell is still listed, so that its clock pins cannot drop
# out of the sinks unnoticed.
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
        puts $out [join [list macro [$inst getName] [$master getName] missing] \t]
        continue
    }
    set liberty [expr {[get_property $cell liberty_cell] in {"" NULL} ? "none" : "liberty"}]
    puts $out [join [list macro [get_full_name $cell] [$master getName] $liberty] \t]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set register_clock [get_property $pin is_register_clock]
        if {!$register_clock && ![llength $clocks]} continue
        puts $out [join [list macro_pin [get_full_name $pin] $register_clock [join $clocks ,]] \t]
    }
}

# Registers that no clock reaches, with each input's net and the net's drivers
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    set inst [get_cells -of_objects $pin]
    set fields [list unclocked [get_full_name $inst] [get_property $inst ref_name] [get_property $pin name]]
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        # An open input gives NULL for its net.
        set net [get_nets -quiet -of_objects $input]
        set drivers {}
        set net_name ""
        if {$net ni {"" NULL}} {
            set net_name [get_full_name $net]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                lappend drivers "[get_full_name $cell]/[get_property $driver name]/[get_property $cell ref_name]"
            }
            if {[llength [get_ports -quiet -of_objects $net]]} { lappend drivers port }
        }
        lappend fields "[get_property $input name]=$net_name=[join $drivers ,]"
    }
    puts $out [join $fields \t]
}

# Reset release: the rising edge at every reset pin of the clock's registers, with the path's start
set reset_ports {RESET_B SET_B}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach inst [all_registers -clock $clock -cells] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin name] in $reset_ports} { lappend pins $pin }
        }
    }
    if {![llength $pins]} continue
    set ends [find_timing_paths -rise_to $pins -path_delay max -group_path_count [llength $pins] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set start_clock [get_property $end startpoint_clock]
        set start_clock [expr {$start_clock in {"" NULL} ? "none" : [get_name $start_clock]}]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts $out [join [list reset $name [get_full_name [get_property $end endpoint]] $arrival \
                             [get_full_name [get_property $end startpoint]] $start_clock] \t]
    }
    puts $out [join [list reset_pins $name [llength $pins]] \t]
}

# Port registers of each interface, given as pairs of clock and port pattern
# A register or macro counts when a timed path from one of the interface's inputs ends at it, or when it reaches one
# of the interface's outputs through logic alone. Paths under a delay exception (the resets) do not count, and a
# clock gate whose enable comes from a port is no port register.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach {name pattern} [expr {[info exists ::env(CHECK_INTERFACES)] ? $::env(CHECK_INTERFACES) : {}}] {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $pattern] {
        if {[get_full_name $port] in $clock_ports} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    puts $out [join [list interface $name [llength $inputs] [llength $outputs]] \t]

    if {[llength $inputs]} {
        set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint]
        foreach end $ends {
            if {[$end is_path_delay] || ![$end is_check]} continue
            set pin [get_property $end endpoint_clock_pin]
            if {$pin eq "" || [get_property [get_cells -of_objects $pin] is_clock_gate]} continue
            puts $out [join [list port $name input [get_full_name $pin]] \t]
        }
    }

    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {![get_property $pin is_register_clock]} continue
            puts $out [join [list port $name output [get_full_name $pin]] \t]
        }
    }
}

# Sinks behind each named clock gate
# The gate's output is followed through buffers, inverters and further clock gates to register clock pins. Any other
# load is listed, since the sinks behind it would go uncounted. Loads without an output (antenna diodes) are skipped.
foreach name [expr {[info exists ::env(CHECK_GATES)] ? $::env(CHECK_GATES) : {}}] {
    set gate [lsearch -inline -all -exact [lmap cell [get_cells -quiet $name] { get_full_name $cell }] $name]
    if {![llength $gate]} {
        puts $out [join [list gate $name missing] \t]
        continue
    }
    set cell [get_cells $gate]
    if {![get_property $cell is_clock_gate]} {
        puts $out [join [list gate $name [get_property $cell ref_name] not_clock_gate 0 0] \t]
        continue
    }

    set front [get_pins -of_objects $cell -filter "direction == output"]
    set stages 0
    set levels 0
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach net [get_nets -quiet -of_objects $driver] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set load_cell [get_cells -of_objects $load]
                    set outputs [get_pins -of_objects $load_cell -filter "direction == output"]
                    if {[get_property $load is_register_clock]} {
                        puts $out [join [list behind $name [get_full_name $load]] \t]
                    } elseif {![llength $outputs]} {
                        continue
                    } elseif {[get_property $load_cell is_buffer] || [get_property $load_cell is_inverter]
                              || ([get_property $load_cell is_clock_gate] && [get_property $load is_clock])} {
                        incr stages
                        lappend next {*}$outputs
                    } else {
                        puts $out [join [list gate_load $name [get_full_name $load]] \t]
                    }
                }
                foreach port [get_ports -quiet -of_objects $net] {
                    puts $out [join [list gate_load $name [get_full_name $port]] \t]
                }
            }
        }
        if {[llength $next]} { incr levels }
        set front $next
    }
    puts $out [join [list gate $name [get_property $cell ref_name] clock_gate $stages $levels] \t]
}
close $out
