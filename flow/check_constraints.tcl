# Constraint check of one mode on the stitched design

source $::env(FLOW_DIR)/open.tcl

read_libraries
read_db $::env(STAGE_DIR)/../stitch/stitch.odb
read_sdc $::env(MODE_SDC)
check_setup -verbose > $::env(REPORT_DIR)/check_setup_$::env(MODE).rpt
