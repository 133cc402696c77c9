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
close $out
