# Timing view of the block at one corner, and at the slow corner its abstract

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set corner $::env(VIEW_CORNER)
set views $::env(STAGE_DIR)

# One corner a session: with several loaded, the fast view takes the slow corner's clock to output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(STAGE_DIR)/../final/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
run_hooks views

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef

    # The notch belongs to the channelizer: no obstruction of the abstract may reach into it.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set lef [open $views/$design.lef]
    set inside {}
    set obstructions 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*OBS} $line]} { set obstructions 1 }
        if {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {$obstructions && [regexp {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
            if {$x2 > $notch_x && $y2 > $notch_y} { lappend inside $line }
        }
    }
    close $lef
    if {[llength $inside]} { error "the abstract blocks the notch: [lindex $inside 0]" }
}
