# Final database, extraction and reports

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)
set final $::env(STAGE_DIR)

set ::clock_tree_built 1
open_scenes $::env(FINAL_SOURCE)
set block [ord::get_db_block]
propagate_clocks
run_hooks final

# The notch's routing obstructions, the block's only ones, come off once the wires are in. The front-end pins
# touch them at the notch's edges, which the checker counts as shorts, and the chip's abstract must leave the notch
# free in any case.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

# The database and the DEF are written before extraction.
save_stage final
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v

# Parasitics
extract_corners $final

report_timing_summary $reports
report_clock_trees $reports/clock_trees.rpt
report_reset_release $reports/reset_release.rpt
report_design_area > $reports/area.rpt
check_antennas -report_file $reports/antennas.rpt
detailed_route -check_only -output_drc $reports/route_drc.rpt

# Constraints of each mode as the timer applied them, port budgets at this layout's mean arrival
write_sdc -mode func $final/${design}_func.sdc
write_sdc -mode shift $final/${design}_shift.sdc
