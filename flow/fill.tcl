# Filler cells

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

read_libraries
read_db $::env(STAGE_DIR)/../eco/eco.odb
run_hooks fill

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage fill
write_def $::env(STAGE_DIR)/fill.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design.v
