# Release 3.0: release 2.2's trees, with the SRAM clock pins of a domain padded to an earlier target
source [file join [file dirname [file normalize [info script]]] .. power trees.tcl]

# Padding as release 1.0's pad_net, except that a pin whose sinks are all macro clock pins is padded up to the
# target less the domain's clock_macro_advance. The domain is the port that the balancing's prefix names
# (<port>_pad on placement, <port>_route_pad on the global routes).
proc macro_advance {prefix} {
    if {![info exists ::clock_macro_advance] || ![regexp {^(.+?)_(route_)?pad$} $prefix -> port]} { return 0 }
    if {![dict exists $::clock_macro_advance $port]} { return 0 }
    return [dict get $::clock_macro_advance $port]
}
proc only_macros {iterm} {
    set block [ord::get_db_block]
    foreach pin [sinks_under $iterm] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
    }
    return 1
}
# A macro clock pin always gets one pad beside it, so that the tree's long wire to the die's edge drives a buffer's
# input and the pin gets a sharp edge.
proc padded {iterm} {
    if {[string match *_pad_* [[$iterm getInst] getName]]} { return 1 }
    set driver [driver_of [$iterm getNet]]
    expr {$driver ne "" && [string match *_pad_* [[$driver getInst] getName]]}
}
proc pad_net {net times target prefix} {
    set added 0
    set advance [macro_advance $prefix]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    foreach iterm $loads {
        set late [latest $iterm $times]
        if {$late eq ""} continue
        set goal $target
        if {$advance > 0 && [only_macros $iterm]} { set goal [expr {$target - $advance}] }
        set short [expr {$goal - $late}]
        set count [expr {int($short / $::clock_pad_delay)}]
        if {$advance > 0 && $count < 1 && [only_macros $iterm] && ![padded $iterm]} { set count 1 }
        if {$count > 0} {
            foreach name [insert_chain $iterm $count $::clock_pad_buffer $prefix] {
                [[output_of [[ord::get_db_block] findInst $name]] getNet] setSigType CLOCK
                lappend ::tree_cells $name
            }
            incr added $count
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
            incr added [pad_net [[output_of $inst] getNet] $times $target $prefix]
        }
    }
    return $added
}

# Pads at macro clock pins are clock_macro_pad_buffer, strong enough for the pin's load at the end of a long wire.
rename insert_chain insert_chain_leaf
proc insert_chain {iterm count master prefix} {
    if {[[[$iterm getInst] getMaster] isBlock] && [info exists ::clock_macro_pad_buffer]} {
        return [insert_chain_any $iterm $count $::clock_macro_pad_buffer $prefix]
    }
    insert_chain_leaf $iterm $count $master $prefix
}

# A clock gate that drives one of an interface's port registers joins its parent's tree one level higher than the
# others, where a release lists the interface under clock_port_lift. Port registers are found as the clock-tree
# check finds them: registers that a timed path from one of the interface's inputs ends at, and registers that reach
# one of its outputs through logic alone.
proc port_registers {patterns} {
    set found {}
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                         -unique_paths_to_endpoint] {
            if {[$end is_path_delay] || ![$end is_check]} continue
            set pin [get_property $end endpoint_clock_pin]
            if {$pin ne ""} { dict set found [get_full_name [get_cells -of_objects $pin]] 1 }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {[get_property $pin is_register_clock]} { dict set found [get_full_name [get_cells -of_objects $pin]] 1 }
        }
    }
    return $found
}
# The database escapes the brackets in a name that the timer gives plain.
proc drives_any {inst names} {
    foreach load [[[output_of $inst] getNet] getITerms] {
        set name [string map [list {\[} {[} {\]} {]}] [[$load getInst] getName]]
        if {[$load isInputSignal] && [dict exists $names $name]} { return 1 }
    }
    return 0
}
rename build_tree build_tree_joined
proc build_tree {source pins prefix fanout leaf_master tree_master {joins {}} {leaf_span 0}} {
    if {[info exists ::clock_port_lift] && [regexp {^(.+?)_tree_} $prefix -> port] && [dict exists $::clock_port_lift $port]} {
        if {![info exists ::lift_registers($port)]} {
            set ::lift_registers($port) [port_registers [dict get $::clock_port_lift $port]]
            puts "clock tree: $port has [dict size $::lift_registers($port)] port registers"
        }
        set lifted [dict create]
        dict for {level iterms} $joins {
            foreach iterm $iterms {
                set inst [$iterm getInst]
                set at $level
                if {[is_clock_gate $inst] && [drives_any $inst $::lift_registers($port)]} {
                    incr at
                    puts "clock tree: [$inst getName] joins at level $at"
                }
                dict lappend lifted $at $iterm
            }
        }
        set joins $lifted
    }
    build_tree_joined $source $pins $prefix $fanout $leaf_master $tree_master $joins $leaf_span
}

# In shift, balancing takes a domain listed in clock_scan_offsets to be that much later than it is, so that the pads
# ahead of its mux stop short of the other domains' mean by about that amount. Only a list of exactly that domain's
# sinks is moved, so reports are left as measured.
rename arrivals arrivals_measured
proc arrivals {pins clock scene} {
    set found [arrivals_measured $pins $clock $scene]
    if {$scene ne "shift_slow" || ![info exists ::clock_scan_offsets] || ![llength $pins]} { return $found }
    foreach {port offset} $::clock_scan_offsets {
        if {![info exists ::scan_sinks($port)]} {
            set sinks [sinks_under [[root_mux $port] findITerm A1]]
            foreach pin $sinks { set ::scan_sinks($port,$pin) 1 }
            set ::scan_sinks($port) [llength $sinks]
        }
        if {[llength $pins] != $::scan_sinks($port) || ![info exists ::scan_sinks($port,[lindex $pins 0])]} continue
        dict for {pin time} $found { dict set found $pin [expr {$time + $offset}] }
    }
    return $found
}
