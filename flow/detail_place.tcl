# Repair and detailed placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../stitch/stitch.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]

# Unit areas
# The unit areas are removed once global placement has placed their units. The legalizer keeps every cell of no
# area out of all of them, so repair buffers and tree cells would otherwise stand hundreds of microns from their
# loads. The capture bands in front of the macros stay to keep hold buffers out of the pin channels, and tree cells
# placed in a band join it.
foreach region [$block getRegions] {
    if {[string match *_capture [$region getName]]} continue
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# The scan enable keeps the tree that the stitch built.
set enable_tree [lmap inst [$block getInsts] {
    if {![string match scan_en_buffer_* [$inst getName]]} continue
    $inst getName
}]
set_dont_touch $enable_tree
run_hooks detail_place

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Supplies of the cells that repair added
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { error "$open_pins supply pins unconnected after repair" }

# Placed timing by clock at the slow corner
estimate_parasitics -placement
set report [open $reports/timing.rpt w]
puts $report [format "%-10s %10s %10s %10s %8s" clock period_ns wns_ns tns_ns failing]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -to $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    }
    if {$worst eq ""} { set worst nan }
    puts $report [format "%-10s %10.3f %10.3f %10.3f %8d" $name [get_property $clock period] $worst $total $failing]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_tns -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

save_stage detail
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/$design.v
