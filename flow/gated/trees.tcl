# Release 2.0: release 1.0's trees, with SRAM clock pins nearer the root and gates that drive their registers
source [file join [file dirname [file normalize [info script]]] .. trees.tcl]

# A gate's own leaf buffer would run whenever the gate is open and add a level below it, so a gate with at most
# clock_gate_direct registers within the leaf span drives them straight, and joins its parent as a leaf does.
# SRAM clock pins join a tree clock_macro_level levels up, because the SRAMs stand apart at the die's edges and were
# the latest sinks of the domains as leaves. Balancing then pads them, a few buffers each.
rename build_tree build_tree_buffered
proc build_tree {source pins prefix fanout leaf_master tree_master {joins {}} {leaf_span 0}} {
    set registers {}
    foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock] && [info exists ::clock_macro_level]} {
            dict lappend joins $::clock_macro_level $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {[llength $registers]} { set pins $registers }
    set driver [driver_of $source]
    set gated [expr {$driver ne "" && [is_clock_gate [$driver getInst]]}]
    if {!$gated || [dict size $joins] || [llength $pins] > $::clock_gate_direct} {
        return [build_tree_buffered $source $pins $prefix $fanout $leaf_master $tree_master $joins $leaf_span]
    }
    set loads [lmap iterm $pins { load_location $iterm }]
    set xs [lmap item $loads { lindex $item 1 }]
    set ys [lmap item $loads { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $leaf_span * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return [build_tree_buffered $source $pins $prefix $fanout $leaf_master $tree_master $joins $leaf_span]
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $source
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0 {} {}
}

# The last pad in front of an SRAM clock pin drives that pin's load at the die's edge, which sg13g2_buf_2 brought
# over the SRAM's own transition limit, so pads there are the leaf buffer's size.
rename insert_chain insert_chain_any
proc insert_chain {iterm count master prefix} {
    if {[[[$iterm getInst] getMaster] isBlock]} { set master $::clock_leaf_buffer }
    insert_chain_any $iterm $count $master $prefix
}
