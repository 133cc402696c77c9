# Routed ECO: timing repair on extracted parasitics, then incremental routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(STAGE_DIR)/../route/route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
propagate_clocks
limit_sram_inputs
run_hooks eco

extract_corners $::env(STAGE_DIR)
report_timing_summary $reports
file rename -force $reports/timing.rpt $reports/timing_routed.rpt

# Repair, and the changed nets routed again
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# Hold buffers in front of the SRAMs drive the whole wire to the pin, so their edges are checked once more.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1
check_antennas -report_file $reports/antennas.rpt
check_placement -verbose

extract_corners $::env(STAGE_DIR)
report_timing_summary $reports

save_stage eco
write_def $::env(STAGE_DIR)/eco.def
write_verilog $::env(STAGE_DIR)/$design.v
