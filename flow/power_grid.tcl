# Power grid: Metal1 rails, horizontal Metal5 and vertical TopMetal1 straps, Metal5 across the SRAMs

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../floorplan/floorplan.odb
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, with the block's supply pins on the vertical straps
# The rails join TopMetal1 through via stacks, and a stack cannot pass a Metal5 strap. A strap laid over a rail
# leaves that rail with no via along its whole length, which the grid builder reports as a channel it cannot
# repair (PDN-0179). The Metal5 straps therefore lie midway between two rails, half a row off the pitch.
define_pdn_grid -name core -pins $strap_vertical_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_horizontal_layer -width $strap_horizontal_width \
    -pitch $strap_horizontal_pitch -offset [expr {$strap_horizontal_pitch / 2 + $row_height / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer $strap_vertical_layer -width $strap_vertical_width \
    -pitch $strap_vertical_pitch -offset [expr {$strap_vertical_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_vertical_layer]
add_pdn_connect -grid core -layers [list $strap_horizontal_layer $strap_vertical_layer]

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them and join the TopMetal1 straps.
# Without a halo round the macro grids the rails beside the macros are left unjoined (channel repair fails).
define_pdn_grid -name sram -macro -cells [list $ring_macro $grid_macro] -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer $strap_horizontal_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_horizontal_layer]
add_pdn_connect -grid sram -layers [list $strap_horizontal_layer $strap_vertical_layer]

pdngen

# Every supply pin on a net of its kind
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} { error "unconnected supply pins: [llength $open_pins], such as [lrange $open_pins 0 4]" }

check_power_grid -net VDD -floorplanning -error_file $reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/grid_vss.rpt

save_stage grid
