# Detailed routing

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(STAGE_DIR)/../groute/groute.odb
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
propagate_clocks
run_hooks detail_route

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1
check_antennas -report_file $reports/antennas.rpt

save_stage route
write_def $::env(STAGE_DIR)/route.def
write_verilog $::env(STAGE_DIR)/$design.v
