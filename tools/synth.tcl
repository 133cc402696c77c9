# merak_demod synthesis with gatesyn

# inputs from tools.mk
set top       $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_DIR)
set threads   $::env(SYNTH_THREADS)

set_thread_count $threads

# Slow corner, with the SRAM views last because the first library sets the units
read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }

# Scan flops come in after the floorplan, and the clock gates only where the RTL places them, unless a script that
# sources this one asks for inferred gates (synth_gated.tcl), which frees its gate cell.
set barred {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl*}
if {[info exists ::gate_cell]} { set barred [lsearch -all -inline -not -exact $barred $::gate_cell] }
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set rtl_options [list -top $top]
if {[info exists ::env(RTL_PARAMETERS)]} {
    foreach parameter $::env(RTL_PARAMETERS) { lappend rtl_options -parameter $parameter }
}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach folder $::env(RTL_INCLUDES) { lappend rtl_options -include $folder }
}
read_rtl {*}$rtl_options {*}$rtl_files

# Registers stay as written, so the sign-off RTL check and the equivalence check can pair them by name.
# Kept registers keep their enable multiplexers, so inferred gating keeps only the register policy.
set_register_policy keep
if {![info exists ::gate_cell]} { set_keep_registers }
set_design_rules -same_polarity

# The units are kept in place, so every cell, not only the registers, carries its unit's path in the flat netlist.
# That gives the count by unit and lets the floorplan give each unit its area.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_UNITS)
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file
if {[info exists ::gate_cell]} { gating_setup }

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
