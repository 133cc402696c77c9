# Global routing, repair on the global routes, antenna repair

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(STAGE_DIR)/../repair/repair.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
propagate_clocks
limit_sram_inputs
set block [ord::get_db_block]
run_hooks global_route

# Capacity by layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints
report_timing_summary $reports
file rename -force $reports/timing.rpt $reports/timing_routed.rpt

# Clock trees on the global routes
# Placement estimates left clk_core's dump registers 0.3 to 0.4 ns early of the rest once routed, so each domain is
# padded again on its global routes, and the pads routed in, before any repair.
set tree_cells {}
foreach round {1 2} {
    global_route -start_incremental
    foreach port $scan_domains {
        set mux [root_mux $port]
        set times [arrivals [sinks_under [$mux findITerm A0]] $port func_slow]
        set target [tcl::mathfunc::max {*}[dict values $times]]
        if {[info exists ::clock_route_targets] && [dict exists $::clock_route_targets $port]} {
            set target [dict get $::clock_route_targets $port]
        }
        pad_net [[output_of $mux] getNet] $times $target ${port}_route_pad
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
if {[llength $tree_cells]} {
    set_dont_touch $tree_cells
    set_dont_touch [lmap name $tree_cells { [[output_of [$block findInst $name]] getNet] getName }]
}
report_clock_trees $reports/clock_trees.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Reset trees of each domain padded to one release, where a release sets a pad buffer
if {[info exists reset_pad_buffer]} { balance_reset_release $reports/reset_balance.rpt }

# Antennas
# Diodes go in on the global routes, where the router can still take them in.
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_timing_summary $reports
report_design_area > $reports/area.rpt

save_stage groute
write_def $::env(STAGE_DIR)/groute.def
write_verilog $::env(STAGE_DIR)/$design.v
