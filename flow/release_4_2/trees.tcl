# Release 4.1: release 4.0's trees, with the reset trees of each domain padded to one release
source [file join [file dirname [file normalize [info script]]] .. ring1k trees.tcl]

# Reset roots and synchronizers
# A reset root is the first cell on the way back from a reset pin that is no buffer or inverter, and its
# synchronizer is the flop that reaches one of the root's inputs through buffers and inverters alone. Here every
# root is the test-mode bypass behind a reset_sync, and the flop drives its functional input.
proc is_reset_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }

proc through_repeaters {iterm} {
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [is_reset_repeater [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} { return "" }
        set driver [driver_of [$input getNet]]
    }
    return $driver
}

proc register_clock {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} { return "" }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}
}

# One entry per synchronized root: the synchronizer's clock, the root, the root's input from the synchronizer and
# the reset pins below the root whose registers run on that clock
proc reset_trees {} {
    set block [ord::get_db_block]
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach name {RESET_B SET_B} {
            set pin [$inst findITerm $name]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            set driver [through_repeaters $pin]
            if {$driver ne ""} { dict lappend roots [[$driver getInst] getName] $pin }
        }
    }
    set trees {}
    dict for {name pins} $roots {
        set root [$block findInst $name]
        if {[[$root getMaster] isSequential]} continue
        set input ""
        foreach iterm [$root getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [through_repeaters $iterm]
            if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
                set input $iterm
                set flop [$driver getInst]
                break
            }
        }
        if {$input eq ""} continue
        set clock [register_clock $flop]
        if {$clock eq ""} continue
        set domain_pins [lmap pin $pins { if {[register_clock [$pin getInst]] ne $clock} continue; pin_name $pin }]
        if {[llength $domain_pins]} { lappend trees [list $clock $name $input [$flop getName] $domain_pins] }
    }
    return $trees
}

# First and last release at a tree's pins in one scene
proc release_window {clock pins scene} {
    set times [dict values [arrivals $pins $clock $scene]]
    if {![llength $times]} { error "no release arrival from $clock at [lindex $pins 0] in $scene" }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Padding on the global routes
# Each tree is padded up to the latest release of its domain at the slow corner, in rounds. The target stays that
# of the first round, and a tree takes pads only while it is short of the target by a whole pad. The pads sit between
# the synchronizer and its root, so the resets that shift and capture take through the bypass keep their timing.
proc balance_reset_release {file} {
    set_scene func_slow
    estimate_parasitics -global_routing
    set trees [reset_trees]
    set windows [dict create]
    set targets [dict create]
    foreach tree $trees {
        lassign $tree clock root input flop pins
        foreach scene {func_slow func_fast} {
            dict set windows $root $scene [release_window $clock $pins $scene]
        }
        set last [lindex [dict get $windows $root func_slow] 1]
        if {![dict exists $targets $clock] || $last > [dict get $targets $clock]} { dict set targets $clock $last }
    }

    set pads {}
    set counts [dict create]
    for {set round 0} {$round < $::reset_balance_rounds} {incr round} {
        global_route -start_incremental
        set added 0
        foreach tree $trees {
            lassign $tree clock root input flop pins
            set last [lindex [release_window $clock $pins func_slow] 1]
            set count [expr {int(([dict get $targets $clock] - $last) / $::reset_pad_delay)}]
            if {$count < 1} continue
            lappend pads {*}[insert_chain $input $count $::reset_pad_buffer reset_release_pad]
            dict incr counts $root $count
            incr added $count
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts "reset release: round [expr {$round + 1}], $added pads"
        if {!$added} break
    }
    if {[llength $pads]} {
        set_dont_touch $pads
        set_dont_touch [lmap name $pads { [[output_of [[ord::get_db_block] findInst $name]] getNet] getName }]
    }

    # Before and after, first and last release of each tree, and each domain's spread
    set report [open $file w]
    puts $report [format "%-10s %-44s %5s %4s  %-17s %-17s %-17s %-17s" clock synchronizer pins pads \
                      "slow before" "slow after" "fast before" "fast after"]
    set domains [dict create]
    foreach tree [lsort -index 0 $trees] {
        lassign $tree clock root input flop pins
        set windows_text {}
        foreach scene {func_slow func_fast} {
            set after [release_window $clock $pins $scene]
            foreach stage {before after} window [list [dict get $windows $root $scene] $after] {
                lappend windows_text [format "%7.3f %7.3f" {*}$window]
                dict lappend domains "$clock $scene $stage" {*}$window
            }
        }
        set count [expr {[dict exists $counts $root] ? [dict get $counts $root] : 0}]
        puts $report [format "%-10s %-44s %5d %4d  %-17s %-17s %-17s %-17s" $clock $flop [llength $pins] $count \
                          {*}$windows_text]
    }
    puts $report ""
    puts $report [format "%-10s %-10s %9s %9s %9s" clock scene target before after]
    foreach clock [lsort [dict keys $targets]] {
        foreach scene {func_slow func_fast} {
            set spreads {}
            foreach stage {before after} {
                set times [dict get $domains "$clock $scene $stage"]
                lappend spreads [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            }
            set target -
            if {$scene eq "func_slow"} { set target [format %.3f [dict get $targets $clock]] }
            puts $report [format "%-10s %-10s %9s %9.3f %9.3f" $clock $scene $target {*}$spreads]
        }
    }
    puts $report "pads [llength $pads]"
    close $report
}
