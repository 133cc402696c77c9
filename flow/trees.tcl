# Buffer trees built by place, shared by the reset and clock tree stages

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc load_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most the fan-out and, if given, at most the span (in database units) across, split by place along
# the longer side. Cuts fall at multiples of the fan-out, so that all groups but one are full, or halfway for a
# group that is only too wide.
proc split_loads {loads fanout {span 0}} {
    set xs [lmap item $loads { lindex $item 1 }]
    set ys [lmap item $loads { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && $span_x + $span_y > $span && [llength $loads] > 1}]
    if {[llength $loads] <= $fanout && !$wide} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
    if {[llength $loads] <= $fanout} {
        set half [expr {[llength $sorted] / 2}]
    } else {
        set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
        set half [expr {min([llength $sorted] - 1, (($groups + 1) / 2) * $fanout)}]
    }
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [split_loads [lrange $sorted $half end] $fanout $span]
}

# A tree cell that stands in a capture band joins it, since the legalizer keeps cells of no band out of them.
proc join_band {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match *_capture [$region getName]]} continue
        foreach band [$region getBoundaries] {
            if {$x >= [$band xMin] && $x <= [$band xMax] && $y >= [$band yMin] && $y <= [$band yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return
            }
        }
    }
}

# Levels of buffers from a source net to its pins, bottom up, each buffer at the middle of the loads it drives,
# until one buffer drives the rest. Pins listed in joins by level join the loads of that level, beside the inputs
# of the buffers below it, or those of the top buffer if the tree is not that deep. A leaf span bounds the leaf
# groups' width plus height. Returns the top buffer's place, the levels, and the cells and nets made.
proc build_tree {source pins prefix fanout leaf_master tree_master {joins {}} {leaf_span 0}} {
    set block [ord::get_db_block]
    set loads [lmap iterm $pins { load_location $iterm }]
    set cells {}
    set nets {}
    set level 0
    while {$level == 0 || [llength $loads] > 1 || [dict size $joins]} {
        dict for {join pins} $joins {
            if {$join > $level && ($level == 0 || [llength $loads] > 1)} continue
            foreach iterm $pins { lappend loads [load_location $iterm] }
            dict unset joins $join
        }
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $tree_master}]]
        set next {}
        set span [expr {$level == 0 ? round($leaf_span * [$block getDbUnitsPerMicron]) : 0}]
        foreach group [split_loads $loads $fanout $span] {
            set name "${prefix}_${level}_[llength $cells]"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_out"]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            join_band $buffer
            [$buffer findITerm A] connect $source
            lappend next [load_location [$buffer findITerm A]]
            lappend cells $name
            lappend nets "${name}_out"
        }
        set loads $next
        incr level
    }
    lassign [lindex $loads 0] top x y
    list $x $y $level $cells $nets
}

# Buffers in series in front of a pin, at its place. A cell or net that dont_touch holds is let go while it is
# rewired.
set chain_count 0
proc insert_chain {iterm count master prefix} {
    set block [ord::get_db_block]
    lassign [load_location $iterm] pin x y
    set made {}
    for {set k 0} {$k < $count} {incr k} {
        set source [$iterm getNet]
        set name "${prefix}_[incr ::chain_count]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set held [list [$iterm getInst] [[$iterm getInst] isDoNotTouch] $source [$source isDoNotTouch]]
        foreach {object touch} $held { $object setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $source
        foreach {object touch} $held { $object setDoNotTouch $touch }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        join_band $buffer
        set iterm [$buffer findITerm A]
        lappend made $name
    }
    return $made
}

# Clock networks
proc is_clock_gate {inst} { expr {[[$inst getMaster] getName] in $::clock_gate_cells} }
proc is_clock_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_clock_mux {inst} { string match $::clock_mux_cell [[$inst getMaster] getName] }

# Sinks under a pin of the clock network, through buffers, gates and the root muxes
proc sinks_under {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![is_clock_buffer $inst] && !([is_clock_gate $inst] && $pin eq "CLK") && !([is_clock_mux $inst] && $pin ne "S")} {
        return [list [pin_name $iterm]]
    }
    set sinks {}
    foreach load [[[output_of $inst] getNet] getITerms] {
        if {[$load isInputSignal]} { set sinks [concat $sinks [sinks_under $load]] }
    }
    return $sinks
}

# Late arrival of the clock's rising edge at each pin, in one scene
proc arrivals {pins clock scene} {
    set head "($clock ^) r "
    set found [dict create]
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found $pin $late
        }
    }
    return $found
}

# Domain roots: the clock mux that each functional clock port reaches, through any pads ahead of it
proc root_mux {port} {
    set net [[output_of [[ord::get_db_block] findInst ${port}_port_buffer]] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $::clock_mux_cell [[$inst getMaster] getName]]} { return $inst }
            if {[is_clock_buffer $inst]} { set next [[output_of $inst] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "clock port $port reaches no clock mux"
}

# Padding of the early parts of a tree: top down, a pin whose whole subtree comes earlier than the target by a pad
# buffer's time or more gets buffers in series in front of it, short of the target rather than past it.
proc latest {iterm times} {
    set late ""
    foreach pin [sinks_under $iterm] {
        if {![dict exists $times $pin]} continue
        set time [dict get $times $pin]
        if {$late eq "" || $time > $late} { set late $time }
    }
    return $late
}
proc pad_net {net times target prefix} {
    set added 0
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    foreach iterm $loads {
        set late [latest $iterm $times]
        if {$late eq ""} continue
        set short [expr {$target - $late}]
        set count [expr {int($short / $::clock_pad_delay)}]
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

# Arrival at the registers and macros of each domain, and at all of them through the scan clock in shift
proc report_clock_trees {file} {
    set block [ord::get_db_block]
    set measured {}
    foreach port $::scan_domains {
        lappend measured $port [[output_of [root_mux $port]] getNet] {func_slow func_fast}
    }
    lappend measured $::scan_clock [[output_of [$block findInst ${::scan_clock}_port_buffer]] getNet] {shift_slow shift_fast}
    set report [open $file w]
    puts $report [format "%-9s %-10s %6s %7s %9s %9s %9s %9s" clock scene sinks macros first_ns mean_ns last_ns skew_ns]
    foreach {clock root scenes} $measured {
        set pins {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} { set pins [concat $pins [sinks_under $iterm]] }
        }
        foreach scene $scenes {
            set times [dict values [arrivals $pins $clock $scene]]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            puts $report [format "%-9s %-10s %6d %7d %9.3f %9.3f %9.3f %9.3f" $clock $scene [llength $times] \
                              [llength [lsearch -all $pins *u_macro*]] $first \
                              [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $last [expr {$last - $first}]]
        }
    }
    close $report
}

# Release of each synchronized reset at the reset pins of its tree, at each functional scene: the rise at the
# pins, from the clock edge that releases the synchronizer's last flop
proc report_reset_release {file} {
    set block [ord::get_db_block]
    set trees [dict create]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set driver [driver_of [$pin getNet]]
        if {$driver eq "" || ![regexp {^(.*reset_sync)_tree} [[$driver getInst] getName] -> synchronizer]} continue
        dict lappend trees $synchronizer [pin_name $pin]
    }
    set report [open $file w]
    puts $report [format "%-32s %-10s %6s %9s %9s %9s" synchronizer scene pins first_ns last_ns spread_ns]
    dict for {synchronizer pins} $trees {
        foreach scene {func_slow func_fast} {
            set times {}
            foreach pin $pins {
                with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
                if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { lappend times $early $late }
            }
            if {![llength $times]} continue
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            puts $report [format "%-32s %-10s %6d %9.3f %9.3f %9.3f" $synchronizer $scene [llength $pins] $first $last \
                              [expr {$last - $first}]]
        }
    }
    close $report
}
