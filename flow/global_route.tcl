# Global routing, repair on the global routes, antenna repair

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(STAGE_DIR)/../repair/repair.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
propagate_clocks
run_hooks global_route

# Capacity by layer
# Metal2 carries most pin access and crowds first, so it keeps the largest reserve.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints
report_timing_summary $reports
file rename -force $reports/timing.rpt $reports/timing_routed.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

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
