# Spare cells on a routed database
#
# The clusters' cells go on the free sites that the placement table gives, where fill stood. Every input is tied to
# its cluster's tie cells and every output is left open. Only the tie nets are routed, and no cell of the start
# database may move, change or go.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source flow/changes.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(SPARES_START_DB)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set db [ord::get_db]
propagate_clocks
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set before [record_layout $block]
run_hooks spares

# Fill gives way, and the start's cells stay where they are while the new ones are routed.
remove_fillers
set start_cells [$block getInsts]
set status [dict create]
foreach inst $start_cells {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Spares from the placement table
set clusters [dict create]
set table [open $::env(SPARES_TABLE)]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    regexp {^(spare_c\d+)_} $name -> cluster
    dict lappend clusters $cluster $inst
}
close $table
if {[dict size $clusters] == 0} { error "spares: the placement table is empty" }

# Tie nets, at most the library's fanout a tie cell
set max_fanout 8
set tied 0
dict for {cluster insts} $clusters {
    set ties [lsearch -all -inline -glob [lmap inst $insts { $inst getName }] *_tielo_*]
    set inputs {}
    foreach inst $insts {
        if {[string match *_tielo_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    if {[llength $inputs] > $max_fanout * [llength $ties]} { error "spares: $cluster has too few tie cells" }
    set index 0
    foreach tie_name $ties {
        set tie [$block findInst $tie_name]
        set number [lindex [split $tie_name _] end]
        set net [odb::dbNet_create $block ${cluster}_low_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $index [expr {$index + $max_fanout - 1}]] {
            $iterm connect $net
            incr tied
        }
        incr index $max_fanout
    }
}
global_connect
puts "spares: [dict size $clusters] clusters, $tied inputs tied"

set ::spare_route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
                            -output_drc $reports/route_drc.rpt -verbose 1]
run_hooks spares_route
if {![info exists ::spare_route_result]} { error "spares: the routing hook did not run" }

foreach inst $start_cells {
    $inst setPlacementStatus [dict get $status [$inst getName]]
}

filler_placement $fill_cells
check_placement -verbose
global_connect

set counts [report_changes $block $before $reports/spare_changes.rpt]
puts "spares: $counts"
foreach kind {removed resized moved} {
    if {[dict get $counts $kind] > 0} { error "spares: [dict get $counts $kind] cells of the start $kind" }
}
report_timing_summary $reports

save_stage spares
write_def $::env(STAGE_DIR)/spares.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design.v
