# Libraries, constraints and wire values for every stage

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}

proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(RC_SCRIPT)
}

proc open_stage {database} {
    read_libraries
    read_db $database
    read_constraints
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}

# Tool-specific additions at named points of a stage
proc run_hooks {point} {
    if {![info exists ::env(HOOK_DIR)]} return
    set hook $::env(HOOK_DIR)/$point.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
