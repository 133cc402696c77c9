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

# Both modes at the slow and the fast corner, for the stages from the clock trees on
set scenes {func_slow func_fast shift_slow shift_fast}
proc open_scenes {database} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
    read_db $database
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene func_slow -mode func -liberty $::env(SLOW_LIBS)
    define_scene func_fast -mode func -liberty $::env(FAST_LIBS)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
    source $::env(RC_SCRIPT)
}

# A tighter edge at the SRAMs' inputs than their own limit, in both modes
proc limit_sram_inputs {} {
    set pins [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]
    foreach scene {func_slow shift_slow} {
        set_scene $scene
        set_max_transition $::sram_input_slew $pins
    }
    set_scene func_slow
}

proc propagate_clocks {} {
    foreach scene {func_slow shift_slow} {
        set_scene $scene
        set_propagated_clock [all_clocks]
    }
    set_scene func_slow
}

# Extraction with the kit's rules, a SPEF for each corner, and each scene timed on its corner's
proc extract_corners {folder} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/$::design.spef
    foreach {corner scale} $::rc_scales {
        exec python3 $::env(FLOW_DIR)/scale_spef.py --spef $folder/$::design.spef --scale $scale \
            --out $folder/${::design}_$corner.spef
    }
    foreach scene $::scenes {
        read_spef -corner $scene $folder/${::design}_[lindex [split $scene _] end].spef
    }
    reread_constraints
}

# The port budgets follow the trees' mean arrival, so the constraints are read again once the wires are known.
proc reread_constraints {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    propagate_clocks
}

# Tool-specific additions at named points of a stage
proc run_hooks {point} {
    if {![info exists ::env(HOOK_DIR)]} return
    set hook $::env(HOOK_DIR)/$point.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}
