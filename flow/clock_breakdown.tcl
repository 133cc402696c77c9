# Insertion delay of one clock, stage by stage, on the final extracted wires

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl

set clock $::env(BREAKDOWN_CLOCK)
set scene $::env(BREAKDOWN_SCENE)
set final $::env(FINAL_DIR)
set output $::env(BREAKDOWN_REPORT)

set ::clock_tree_built 1
open_scenes $final/final.odb
foreach name $scenes {
    read_spef -corner $name $final/${design}_[lindex [split $name _] end].spef
}
reread_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
    global clock scene
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} { return $late }
    error "no arrival of $clock at $pin"
}

proc um {value} { format %.1f [expr {double($value) / $::units}] }
proc place_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branch of each sink: the nearest clock gate above it, or the root mux's output for the free-running part
proc branches_below {iterm branch} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_clock_gate $inst] && $pin eq "CLK") || ([is_clock_mux $inst] && $pin ne "S")} { set branch [$inst getName] }
    if {![is_clock_buffer $inst] && !([is_clock_gate $inst] && $pin eq "CLK") && !([is_clock_mux $inst] && $pin ne "S")} {
        return [list [pin_name $iterm] $branch]
    }
    set found {}
    foreach load [[[output_of $inst] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[branches_below $load $branch] }
    }
    return $found
}

# The scan clock's root is its port buffer, and its branches run through the domains' muxes.
if {$clock eq $scan_clock} {
    set root [$block findInst ${clock}_port_buffer]
} else {
    set root [root_mux $clock]
}
set sinks [dict create]
foreach iterm [[[output_of $root] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set sinks [dict merge $sinks [branches_below $iterm "free"]] }
}

# The input pin through which the clock reaches a cell's output
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst]} { return [$inst findITerm CLK] }
    if {[is_clock_mux $inst]} { return [$inst findITerm [expr {$::clock eq $::scan_clock ? "A1" : "A0"}]] }
    return [$inst findITerm A]
}

# The path from the port to a sink: one row a cell, with its input's wire delay and its own delay
proc clock_path {sink_pin} {
    set block [ord::get_db_block]
    lassign [split $sink_pin /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set rows {}
    set at [late_arrival $sink_pin]
    set load $iterm
    while {1} {
        set net [$load getNet]
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set out [late_arrival [pin_name $driver]]
        set input [clock_input $inst]
        set in [late_arrival [pin_name $input]]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        set rows [linsert $rows 0 [list [$inst getName] [[$inst getMaster] getName] {*}[place_of $inst] $fanout \
                                       [expr {$in}] [expr {$out - $in}] [expr {$at - $out}]]]
        set at $in
        set load $input
    }
    list $at $rows
}

set report [open $output w]
puts $report "clock $clock, scene $scene, wires from $final"
puts $report ""
puts $report "Branches"
puts $report [format "%-48s %6s %9s %9s %9s %24s" branch sinks first_ns last_ns spread_ns "sinks' box (um)"]
set by_branch [dict create]
dict for {pin branch} $sinks { dict lappend by_branch $branch $pin }
set latest_pins {}
dict for {branch pins} $by_branch {
    set first ""
    set last ""
    set xs {}
    set ys {}
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$first eq "" || $time < $first} { set first $time }
        if {$last eq "" || $time > $last} { set last $time; set last_pin $pin }
        lassign [place_of [$block findInst [lindex [split $pin /] 0]]] x y
        lappend xs $x
        lappend ys $y
    }
    set box [format "%.0f,%.0f-%.0f,%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    puts $report [format "%-48s %6d %9.3f %9.3f %9.3f %24s" $branch [llength $pins] $first $last [expr {$last - $first}] $box]
    lappend latest_pins $branch $last_pin $last
}

# The latest sinks of each branch, ten of them, by place
puts $report ""
puts $report "Latest sinks by branch"
dict for {branch pins} $by_branch {
    set timed [lmap pin $pins { list $pin [late_arrival $pin] }]
    foreach item [lrange [lsort -real -decreasing -index 1 $timed] 0 9] {
        lassign $item pin time
        lassign [place_of [$block findInst [lindex [split $pin /] 0]]] x y
        puts $report [format "%-40s %-56s %8.3f %8s %8s" $branch $pin $time $x $y]
    }
}

foreach {branch pin time} $latest_pins {
    lassign [clock_path $pin] start rows
    puts $report ""
    puts $report "Path to the latest sink of $branch: $pin, $time ns (source at $start ns)"
    puts $report [format "%-52s %-18s %8s %8s %6s %8s %8s %8s" cell master x_um y_um fanout in_ns cell_ns wire_ns]
    foreach row $rows {
        lassign $row name master x y fanout in cell wire
        puts $report [format "%-52s %-18s %8s %8s %6d %8.3f %8.3f %8.3f" $name $master $x $y $fanout $in $cell $wire]
    }
}

# Where the top of the tree stands against the sinks
set xs {}
set ys {}
dict for {pin branch} $sinks {
    lassign [place_of [$block findInst [lindex [split $pin /] 0]]] x y
    lappend xs $x
    lappend ys $y
}
puts $report ""
puts $report [format "Centroid of the sinks: %.1f %.1f um" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set bterm [$block findBTerm $clock]
set box [[lindex [$bterm getBPins] 0] getBBox]
puts $report "Port $clock at [um [$box xMin]] [um [$box yMin]] um"
puts $report "Root [$root getName] at [place_of $root] um"
close $report
