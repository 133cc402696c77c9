# Reset trees: each synchronized reset buffered by place, with its synchronizer at the root

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../detail/detail.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
run_hooks reset_trees

proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }

# Roots
# Every asynchronous reset pin is traced back through buffers and inverters to the first cell that is neither:
# the gate after a reset synchronizer that also takes the test-mode bypass.
set roots [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver [driver_of [$pin getNet]]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq ""} continue
    dict incr roots [[$driver getInst] getName]
}

# The synchronizer behind a root, and the gates on the way from its last flop to the root
proc synchronizer_of {inst depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[regexp {^(.*reset_sync)\.sync} [$source getName] -> prefix]} {
            set flops [lmap flop [$::block getInsts] {
                if {![string match "$prefix.meta*" [$flop getName]] && ![string match "$prefix.sync*" [$flop getName]]} continue
                set flop
            }]
            return [list $prefix [concat $flops [list $inst]]]
        }
        if {[[$source getMaster] isSequential]} continue
        # Buffers that placement's repair left on a long synchronizer output do not count as gates.
        set repeater [is_repeater $source]
        if {$depth == 0 && !$repeater} continue
        lassign [synchronizer_of $source [expr {$repeater ? $depth : $depth - 1}]] prefix cells
        if {$prefix ne ""} { return [list $prefix [concat $cells [list $inst]]] }
    }
    return {}
}

# Loads of a root with the polarity they take from it, behind the buffers and inverters that synthesis and repair
# put on its net, which are removed
proc tree_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [output_of $inst]
        if {[is_repeater $inst] && ![$inst isDoNotTouch] && [$output getNet] ne "NULL"
            && [llength [[$output getNet] getBTerms]] == 0} {
            set loads [concat $loads [tree_loads [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]]
            lappend ::old_cells $inst
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

set report [open $reports/reset_trees.rpt w]
puts $report [format "%-32s %-24s %6s %8s %7s %6s" synchronizer root loads inverted removed levels]
set tree_cells {}
set tree_nets {}
dict for {root_name count} $roots {
    if {$count <= $reset_fanout} continue
    set root [$block findInst $root_name]
    lassign [synchronizer_of $root 3] synchronizer_name synchronizer
    if {$synchronizer_name eq ""} {
        error "reset root $root_name drives $count reset pins and has no reset synchronizer behind it"
    }
    set root_net [[output_of $root] getNet]

    # Old repeaters out. The loads hang on the root net, or on one inverter beside the root where they took the
    # reset inverted.
    set old_cells {}
    set leaves [tree_loads $root_net 0]
    foreach inst $old_cells {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set upright [lmap item $leaves { if {[lindex $item 1]} continue; lindex $item 0 }]
    set inverted [lmap item $leaves { if {![lindex $item 1]} continue; lindex $item 0 }]

    set top {}
    if {[llength $upright]} {
        set top [build_tree $root_net $upright ${synchronizer_name}_tree $reset_fanout $reset_leaf_buffer $reset_tree_buffer]
        set tree_cells [concat $tree_cells [lindex $top 3]]
        set tree_nets [concat $tree_nets [lindex $top 4]]
    }
    if {[llength $inverted]} {
        set name ${synchronizer_name}_tree_inverter
        set inverter [odb::dbInst_create $block [$db findMaster $reset_inverter] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$inverter findITerm A] connect $root_net
        [$inverter findITerm Y] connect $net
        set inverted_top [build_tree $net $inverted ${synchronizer_name}_tree_inverted $reset_fanout $reset_leaf_buffer \
                              $reset_tree_buffer]
        set tree_cells [concat $tree_cells [lindex $inverted_top 3]]
        set tree_nets [concat $tree_nets [lindex $inverted_top 4]]
        if {$top eq ""} { set top $inverted_top }
        $inverter setLocation {*}[lrange $top 0 1]
        $inverter setPlacementStatus PLACED
        lappend tree_cells $name
        lappend tree_nets ${name}_out
    }

    # The synchronizer and the gates after it stand beside the top buffer.
    foreach inst $synchronizer {
        $inst setLocation {*}[lrange $top 0 1]
        $inst setPlacementStatus PLACED
    }
    puts $report [format "%-32s %-24s %6d %8d %7d %6d" $synchronizer_name $root_name [llength $leaves] \
                      [llength $inverted] [llength $old_cells] [lindex $top 2]]
}
close $report

# The trees stay as built: later repair would rebuffer them for slack.
set_dont_touch $tree_cells
set_dont_touch $tree_nets
global_connect
detailed_placement
check_placement -verbose

save_stage resets
write_def $::env(STAGE_DIR)/resets.def
write_verilog $::env(STAGE_DIR)/$design.v
