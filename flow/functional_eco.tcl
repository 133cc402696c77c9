# Functional ECO on release 1.0's routed database
#
# The routed design takes on the patched RTL's netlist: registers and ports get the new netlist's signals, cells
# that still serve stay where they are, new gates are placed beside their loads and their nets routed, and what
# went dead is removed. The netlist update itself is the router's own step, in the hook.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(ECO_START_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
propagate_clocks

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set fill_pattern sg13g2_fill_*

# Cells before the change, to report what the ECO added, removed, resized and moved
set ::before [dict create]
foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc connections {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    return $pins
}
set pins_before [connections $block]
set wires_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires_before [$net getName] [list [$wire length] [$wire count]] }
}

set ::eco_netlist $::env(ECO_NETLIST)
set ::eco_route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
                          -output_drc $reports/route_drc.rpt -verbose 1]
run_hooks functional_eco
if {![info exists ::eco_changed_nets]} { error "the functional ECO hook did not run" }

# New gates can load a net past the library's fanout limit of 8. A buffer takes the loads over the limit, the new
# gates' pins first. The router's general design repair is not used, because on this database it also resizes and
# buffers nets that the release sign-off had passed.
set max_fanout 8
set fanout_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count <= $max_fanout} continue
    set new_first [lsort -command {apply {{a b} {
        expr {[dict exists $::before [[$b getInst] getName]] - [dict exists $::before [[$a getInst] getName]]}
    }}} $loads]
    set moved [lrange $new_first 0 [expr {$count - $max_fanout}]]
    set pins [lmap iterm $moved { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $moved] / double($dbu)}] [expr {$y / [llength $moved] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -location $location \
        -buffer_name eco_fanout -net_name eco_fanout
    puts "fanout: [$net getName] had $count loads, [llength $moved] moved behind a buffer"
    incr fanout_buffers
}

run_hooks functional_eco_route
if {![info exists ::eco_result]} { error "the functional ECO's routing hook did not run" }

# What changed, cell by cell and net by net
set changes [open $reports/eco_changes.rpt w]
set counts [dict create added 0 removed 0 resized 0 moved 0 rewired 0 rerouted 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match $fill_pattern $master]} continue
    if {![dict exists $before $name]} {
        puts $changes [format "added    %-48s %-20s %10.3f %10.3f" $name $master \
                           {*}[lmap value [$inst getLocation] { expr {$value / 1000.0} }]]
        dict incr counts added
        continue
    }
    lassign [dict get $before $name] old_master x y
    if {$old_master ne $master} {
        puts $changes [format "resized  %-48s %s -> %s" $name $old_master $master]
        dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        puts $changes [format "moved    %-48s %10.3f %10.3f -> %10.3f %10.3f" $name [expr {$x / 1000.0}] \
                           [expr {$y / 1000.0}] {*}[lmap value [$inst getLocation] { expr {$value / 1000.0} }]]
        dict incr counts moved
    }
}
dict for {pin net} [connections $block] {
    if {![dict exists $pins_before $pin]} continue
    set old_net [dict get $pins_before $pin]
    if {$old_net ne $net} {
        puts $changes [format "rewired  %-48s %s -> %s" $pin $old_net $net]
        dict incr counts rewired
    }
}
dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} continue
    if {[string match $fill_pattern [lindex $record 0]]} continue
    puts $changes [format "removed  %-48s %s" $name [lindex $record 0]]
    dict incr counts removed
}
foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    set size [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $size} {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $changes [format "rerouted %s" $name]
        dict incr counts rerouted
    }
}
dict for {kind count} $counts { puts $changes "total $kind $count" }
close $changes
puts "functional ECO: $counts"

# Fill where the ECO took fillers away or left gaps
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $reports/antennas.rpt

report_timing_summary $reports

save_stage eco
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design.v
