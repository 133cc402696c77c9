# Global placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../scan/scan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
run_hooks global_place

# Port buffers and one tie cell for each tied pin
buffer_ports
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_tns -digits 3 >> $reports/worst_slack.rpt

save_stage global
