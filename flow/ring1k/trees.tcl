# Release 4.0: release 3.0's trees, with the SRAM clock pins of a domain padded to an earlier target
source [file join [file dirname [file normalize [info script]]] .. speed trees.tcl]

# A 1024x32 macro is 385 um high, and its clock pins stand on the edge that faces its channel. Placed at the middle
# of the macro, a pad was legalized beside the far edge and its wire ran round the macro, which put B_CLK 0.5 ns after
# the capture registers' clock. Trees and pads take a macro pin at the pin's own place.
rename load_location load_location_cell
proc load_location {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} { return [load_location_cell $iterm] }
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tree buffer stands at the middle of its loads, which can fall on a macro. The legalizer then takes the nearest
# free row, which for a buffer near the middle of a 385 um macro was as often the far side: a level-two buffer of
# clk_core ended above the north ring macro, 470 um from its loads below it, and made the domain's latest sinks. A
# buffer or pad that falls on a macro or its halo is moved out beside it, on the side nearest its loads.
rename join_band join_band_placed
proc join_band {inst} {
    set block [ord::get_db_block]
    if {![info exists ::macro_boxes]} {
        set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
        set ::macro_boxes {}
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} continue
            set box [$macro getBBox]
            lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
        set loads {}
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [lrange [load_location $iterm] 1 2] }
            }
        }
        if {![llength $loads]} { lappend loads [list $x $y] }
        set best ""
        foreach place [list [list [expr {$x0 - $width}] $y] [list $x1 $y] [list $x [expr {$y0 - $height}]] [list $x $y1]] {
            lassign $place px py
            set cost 0
            foreach load $loads { set cost [expr {$cost + abs($px - [lindex $load 0]) + abs($py - [lindex $load 1])}] }
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $px $py] }
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        break
    }
    join_band_placed $inst
}
