# Release 4.2: release 4.1's trees, with a domain's top buffer and branch groups placed by its sinks
source [file join [file dirname [file normalize [info script]]] .. release_4_1 trees.tcl]

# Top buffer by weight
# build_tree puts a top buffer at the middle of the buffers below it, and the root mux goes beside it. In release
# 4.1 hclk's top buffer had four buffers below it, three of them at the east end for the time-plan queue's 199 sinks,
# so it landed on a ring macro and was moved out on the east side: the root stood 725 um east of the hclk pin and
# about 900 um from the 1,590 sinks west of it, the configuration queue and the code table among them. The top
# buffer of a domain in clock_root_weighted goes to the middle of its loads weighted by the sinks below each. It is
# kept off the macros' halos and the capture bands, on the side that is nearest by the same weights, because a top
# buffer inside a band stays there and the legalizer puts the root mux outside it, away from the buffer that it
# drives (170 um on release 4.0's layout).
proc root_obstacles {} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
                           [expr {[$box yMax] + $halo}]]
    }
    foreach region [$block getRegions] {
        if {![string match *_capture [$region getName]]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc blocked_by {x y width height boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { return $box }
    }
    return ""
}

proc weighted_place {inst} {
    set loads {}
    set sum 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set weight [llength [sinks_under $iterm]]
        lassign [load_location $iterm] pin x y
        lappend loads [list $weight $x $y]
        incr sum $weight
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
    }
    if {!$sum} return
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($sum_x / $sum) - $width / 2}]
    set y [expr {round($sum_y / $sum) - $height / 2}]

    # Out of each box in turn, to the cheapest side that no other box covers
    set boxes [root_obstacles]
    for {set step 0} {$step < 8} {incr step} {
        set box [blocked_by $x $y $width $height $boxes]
        if {$box eq ""} break
        lassign $box x0 y0 x1 y1
        set best ""
        foreach place [list [list [expr {$x0 - $width}] $y] [list $x1 $y] [list $x [expr {$y0 - $height}]] \
                           [list $x $y1]] {
            lassign $place px py
            set cost 0.0
            foreach load $loads {
                lassign $load weight lx ly
                set cost [expr {$cost + $weight * (abs($px - $lx) + abs($py - $ly))}]
            }
            set free [expr {[blocked_by $px $py $width $height $boxes] eq ""}]
            if {$best eq ""} {
                set best [list $free $cost $px $py]
                continue
            }
            lassign $best best_free best_cost
            if {$free > $best_free || ($free == $best_free && $cost < $best_cost)} {
                set best [list $free $cost $px $py]
            }
        }
        lassign $best free cost x y
    }
    # A band that took the buffer at its first place would hold it there through legalization.
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group removeInst $inst }
    $inst setLocation $x $y
}

# Branch span
# Only the leaf groups are bounded in width. One level up, the cuts fall at multiples of the fan-out along the longer
# side, so a group can gather loads from far apart: in release 4.1 level-one buffers of hclk drove gates of the status
# transfer up to 830 um away, and those gates held the domain's latest sinks in both modes. For a domain in
# clock_branch_span, the groups one level above the leaves are bounded too.
proc is_branch_group {loads} {
    foreach item $loads {
        if {[regexp {_tree_\d+_0_\d+$} [[[lindex $item 0] getInst] getName]]} { return 1 }
    }
    return 0
}

set branch_span 0
rename split_loads split_loads_leaves
proc split_loads {loads fanout {span 0}} {
    if {$span == 0 && $::branch_span > 0 && [is_branch_group $loads]} {
        set span [expr {round($::branch_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    split_loads_leaves $loads $fanout $span
}

rename build_tree build_tree_centred
proc build_tree {source pins prefix fanout leaf_master tree_master {joins {}} {leaf_span 0}} {
    set port ""
    regexp {^(.+?)_tree_} $prefix -> port
    set ::branch_span 0
    if {[info exists ::clock_branch_span] && [dict exists $::clock_branch_span $port]} {
        set ::branch_span [dict get $::clock_branch_span $port]
    }
    set tree [build_tree_centred $source $pins $prefix $fanout $leaf_master $tree_master $joins $leaf_span]
    set ::branch_span 0

    set driver [driver_of $source]
    if {![info exists ::clock_root_weighted] || $port ni $::clock_root_weighted || $driver eq "" ||
        ![is_clock_mux [$driver getInst]] || ![llength [lindex $tree 3]]} {
        return $tree
    }
    set top [[ord::get_db_block] findInst [lindex $tree 3 end]]
    weighted_place $top
    lassign [load_location [$top findITerm A]] pin x y
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    puts "clock tree: $port root at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    lreplace $tree 0 1 $x $y
}
