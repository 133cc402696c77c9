# Floorplan of release 4.0: release 1.2's L outline and pins, with three ring macros and two grid macros

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double([$::tech getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [$::tech getDbUnitsPerMicron])} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The notch takes the north-east quarter of the bounding box, and the core margin runs round it as round the die.
set lib_site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set lib_site $found }
}
set site_width [um [$lib_site getWidth]]
set row_height [um [$lib_site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

set width $die_width
set height $die_height
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
if {abs($half_width / $site_width - round($half_width / $site_width)) > 1e-6 ||
    abs($half_height / $row_height - round($half_height / $row_height)) > 1e-6} {
    error "the outline's half width and half height must lie on the site and row grid"
}
set l_core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $half_width * $half_height}]
set l_utilization [expr {($macro_area + $cell_area) / $l_core_area}]
set report [open $reports/outline.rpt w]
puts $report [format "die %.2f x %.2f um, L core %.0f um2, cells %.0f um2, macros %.0f um2, utilization over the L %.3f" \
                  $width $height $l_core_area $cell_area $macro_area $l_utilization]
close $report
lassign $start_utilization low high
if {$l_utilization < $low || $l_utilization > $high} {
    error [format "utilization over the L %.3f lies outside %.2f to %.2f: derive the outline again" $l_utilization $low $high]
}

set notch [list $half_width $half_height $width $height]
set core_box [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
set inner_x [expr {$half_width - $margin_x}]
set inner_y [expr {$half_height - $margin_y}]

if {$outline eq "polygon"} {
    set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
    set core [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y [expr {$width - $margin_x}] $inner_y \
                  $inner_x $inner_y $inner_x [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
    initialize_floorplan -die_area $die -core_area $core -site $site
} else {
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site $site
}

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Notch keep-out
# With the box outline nothing of the block may enter the notch: rows stop short of it by the core margin, a hard
# blockage keeps cells out, and routing obstructions over the notch itself keep wires and straps out. The
# obstructions go before an abstract is written.
if {$outline ne "polygon"} {
    set keepout [list [expr {$half_width - $margin_x}] [expr {$half_height - $margin_y}] $width $height]
    odb::dbBlockage_create $block {*}[lmap v $keepout { dbu $v }]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer {*}[lmap v $notch { dbu $v }]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu [lindex $keepout 1]] || [$box xMax] <= [dbu [lindex $keepout 0]]} continue
        set name [$row getName]
        set row_site [$row getSite]
        set orient [$row getOrient]
        set sites [expr {([dbu [lindex $keepout 0]] - [$box xMin]) / [$row_site getWidth]}]
        set origin [$row getOrigin]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
}

# Pin channels
# Every live macro pin is a net that runs along the channel to its open end, so the channel takes a share of the
# horizontal tracks for each, and a band of rows for the registers that capture the read data at the pins.
set horizontal_tracks_per_um 0.0
foreach layer {Metal3 Metal5} {
    set horizontal_tracks_per_um [expr {$horizontal_tracks_per_um + 1.0 / [um [[$tech findLayer $layer] getPitch]]}]
}
set capture_register_area 63.504
proc tied {net} {
    if {$net eq "NULL"} { return 1 }
    if {[$net getSigType] in {POWER GROUND}} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc macro_channel {inst} {
    set live 0
    set capture 0
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[tied $net]} continue
        incr live
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                    incr capture
                    lappend registers [$load getInst]
                }
            }
        }
    }
    set width [um [[$inst getMaster] getWidth]]
    set tracks [expr {$live / $::channel_track_use / $::horizontal_tracks_per_um}]
    set rows [expr {$capture * $::capture_register_area / $width / $::channel_cell_density}]
    dict set ::capture_registers [$inst getName] $registers
    return [list $live $capture [expr {$tracks + $rows}]]
}

# Macros by unit
# The ring and grid macros are found by the unit that holds them, and their masters and sizes by query.
proc by_name {insts} {
    set named [dict create]
    foreach inst $insts { dict set named [$inst getName] $inst }
    lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }
}
set ring_insts {}
set grid_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_sample_ring.* [$inst getName]]} { lappend ring_insts $inst }
    if {[string match u_search_grid.* [$inst getName]]} { lappend grid_insts $inst }
}
set ring_insts [by_name $ring_insts]
set grid_insts [by_name $grid_insts]
if {[llength $ring_insts] != 3 || [llength $grid_insts] != 2} {
    error "expected three ring and two grid macros, found [llength $ring_insts] and [llength $grid_insts]"
}
foreach inst $ring_insts {
    if {[[$inst getMaster] getName] ne $ring_macro} { error "[$inst getName] is a [[$inst getMaster] getName], not $ring_macro" }
}
foreach inst $grid_insts {
    if {[[$inst getMaster] getName] ne $grid_macro} { error "[$inst getName] is a [[$inst getMaster] getName], not $grid_macro" }
}

set capture_registers [dict create]
set channel_report [open $reports/channels.rpt w]
puts $channel_report [format "%-48s %6s %8s %9s" macro live capture channel_um]
set channel {}
foreach inst [concat $ring_insts $grid_insts] {
    lassign [macro_channel $inst] live capture need
    dict set channel [$inst getName] $need
    puts $channel_report [format "%-48s %6d %8d %9.1f" [$inst getName] $live $capture $need]
}
proc channel_of {args} {
    set total 0.0
    foreach inst $args { set total [expr {$total + [dict get $::channel [$inst getName]]}] }
    expr {max($total, $::channel_min)}
}

proc place_at {inst x y orient} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {$::margin_y + floor(($y - $::margin_y) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set ring_width [um [[[lindex $ring_insts 0] getMaster] getWidth]]
set ring_height [um [[[lindex $ring_insts 0] getMaster] getHeight]]
set grid_width [um [[[lindex $grid_insts 0] getMaster] getWidth]]
set grid_height [um [[[lindex $grid_insts 0] getMaster] getHeight]]

# East arm
# Two ring macros stand under the notch, a corner gap east of the inner corner to leave room for the front end: an
# R0 on the arm's north edge and an MX on the core's south edge face one channel, which opens west to the corner.
lassign [lrange $ring_insts 0 1] east_top east_bottom
set east_x [expr {$inner_x + $ring_corner_gap}]
if {$east_x + $ring_width > $width - $margin_x} { error "east arm too narrow for the corner gap" }
set east_top_y [expr {$inner_y - $ring_height}]
set east_bottom_y $margin_y
if {$east_bottom_y + $ring_height + [channel_of $east_top $east_bottom] > $east_top_y} {
    error "east arm too short for its ring macros and channel"
}
place_at $east_top $east_x $east_top_y R0
place_at $east_bottom $east_x $east_bottom_y MX

# North arm
# The third ring macro stands on the core's north edge, a corridor west of the notch, with its pins down and its own
# channel below it. At the foot of the arm it left rows on its far side, where placement put registers whose clock
# tree then spanned the macro.
set north_single [lindex $ring_insts 2]
set north_x [expr {$inner_x - $ring_width - $north_corridor}]
set north_y [expr {$height - $margin_y - $ring_height}]
if {$north_y - [channel_of $north_single] < $inner_y} { error "north arm too short for its ring macro and channel" }
place_at $north_single $north_x $north_y R0

# Search grid
# The pair stands on the west edge of the south half, MX under R0, facing one channel.
lassign $grid_insts grid_lower grid_upper
set grid_channel [channel_of $grid_lower $grid_upper]
set grid_stack [expr {2 * $grid_height + $grid_channel}]
set grid_lower_y [expr {$margin_y + ($inner_y - $margin_y - $grid_stack) / 2}]
place_at $grid_lower $margin_x $grid_lower_y MX
place_at $grid_upper $margin_x [expr {$grid_lower_y + $grid_height + $grid_channel}] R0
close $channel_report

# Capture registers at the pins
# The read data leaves the macro late, so each capture register stands in a band of rows in front of its macro's
# pins. A band is as deep as the macro's own channel, or half of a channel that two macros share.
proc pins_face_up {inst} { expr {[$inst getOrient] eq "MX"} }
set all_macros [concat $ring_insts $grid_insts]
set bands [dict create]
foreach inst $all_macros {
    set box [$inst getBBox]
    set up [pins_face_up $inst]
    set edge [um [expr {$up ? [$box yMax] : [$box yMin]}]]
    set depth [dict get $channel [$inst getName]]
    foreach other $all_macros {
        set near [$other getBBox]
        if {$other eq $inst || [$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
        set gap [expr {$up ? [um [$near yMin]] - $edge : $edge - [um [$near yMax]]}]
        if {$gap < 0} continue
        set room [expr {[pins_face_up $other] != $up ? $gap / 2 - $macro_halo : $gap - 2 * $macro_halo}]
        set depth [expr {min($depth, $room)}]
    }
    set bottom [expr {$up ? $edge + $macro_halo : $edge - $macro_halo - $depth}]
    set name "[$inst getName]_capture"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [dbu $bottom] [$box xMax] [dbu [expr {$bottom + $depth}]]
    dict set bands [$inst getName] [list $bottom [expr {$bottom + $depth}]]
    set group [odb::dbGroup_create $region $name]
    foreach register [dict get $capture_registers [$inst getName]] { $group addInst $register }
}

# The east pair stands on the arm's two edges, so its channel is wider than its two bands. The rows between the
# bands stay empty: cells placed there stood 300 um from the channel's mouth, out of every spare cluster's reach, and
# the room serves the channel's wires.
set gap_bottom [lindex [dict get $bands [$east_bottom getName]] 1]
set gap_top [lindex [dict get $bands [$east_top getName]] 0]
if {$gap_top > $gap_bottom} {
    set box [$east_top getBBox]
    odb::dbBlockage_create $block [$box xMin] [dbu $gap_bottom] [$box xMax] [dbu $gap_top]
    set channel_report [open $reports/channels.rpt a]
    puts $channel_report [format "east pair: channel %.1f um, bands %.1f um, rows kept empty %.1f um" \
                              [expr {[um [$box yMin]] - [um [[$east_bottom getBBox] yMax]]}] \
                              [expr {$gap_bottom - [um [[$east_bottom getBBox] yMax]] + [um [$box yMin]] - $gap_top}] \
                              [expr {$gap_top - $gap_bottom}]]
    close $channel_report
}

# Unit areas
# The areas follow the data. The front end is placed in the inner corner and the search engine beside the grid
# macros. Tracking and the decoder link go towards the west edge of the north arm, and the bus slave and the
# network timer along the south edge. Other cells may share an area.
set grid_right [expr {$margin_x + $grid_width + $macro_gap}]
set areas [dict create \
    corner [list $inner_x [expr {$inner_y - $corner_depth}] [expr {$east_x - $macro_gap}] $inner_y] \
    south_west [list $grid_right [expr {$margin_y + $south_strip}] $inner_x $inner_y] \
    north_west [list $margin_x $inner_y [expr {$north_x - $macro_gap}] [expr {$height - $margin_y}]] \
    south_edge [list $margin_x $margin_y [expr {$east_x - $macro_gap}] [expr {$margin_y + $south_strip}]]]
set area_report [open $reports/unit_areas.rpt w]
foreach area [lsort -unique [dict values $unit_areas]] {
    set box [dict get $areas $area]
    set region [odb::dbRegion_create $block $area]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap v $box { dbu $v }]
    set group [odb::dbGroup_create $region $area]
    set units [lmap {unit place} $unit_areas { if {$place ne $area} continue; set unit }]
    set members 0
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts $area_report [format "%-11s %-36s %5d cells  %.0f %.0f %.0f %.0f" $area $units $members {*}$box]
}
close $area_report

# Rows follow the L and stop at the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Front-end pins on the notch's inner edges, out from the inner corner
set notch_ports {}
foreach pattern $notch_pins {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $notch_ports [$bterm getName]] < 0} {
            lappend notch_ports [$bterm getName]
        }
    }
}
set notch_ports [lsort -dictionary $notch_ports]
set half [expr {([llength $notch_ports] + 1) / 2}]
set step 1
foreach port [lrange $notch_ports 0 [expr {$half - 1}]] {
    set x [expr {$half_width + $step * $pin_pitch}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [snap $x 0.48] [expr {$half_height - 0.36}]]
    incr step
}
set step 1
foreach port [lrange $notch_ports $half end] {
    set y [expr {$half_height + $step * $pin_pitch}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [expr {$half_width - 0.36}] [snap $y 0.42]]
    incr step
}

# Decoder pins on the west edge over the grid macros, the rest on the south edge west of the east arm.
set west_bottom [expr {$grid_lower_y + $grid_stack + $macro_gap}]
set west_names [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $notch_ports $name] >= 0} continue
    set hit 0
    foreach pattern $west_pins { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    set name
}]
set south_names [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $notch_ports $name] >= 0 || [lsearch -exact $west_names $name] >= 0} continue
    set hit 0
    foreach pattern $south_pins { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} { error "port $name has no edge in the settings" }
    set name
}]
set_io_pin_constraint -pin_names $west_names -region left:$west_bottom-[expr {$height - $margin_y}]
set_io_pin_constraint -pin_names $south_names -region bottom:$margin_x-[expr {$east_x - $macro_gap}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# A new implementation of an earlier release keeps that release's pins, which the chip has placed against.
if {[info exists ::env(PINS_TABLE)] && $::env(PINS_TABLE) ne ""} {
    set kept [keep_pins $::env(PINS_TABLE)]
    set signals [llength [lmap bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$kept != $signals} { error "kept $kept pins of $::env(PINS_TABLE) for $signals signal ports" }
}

# Macro legality
set problems {}
foreach inst [concat $ring_insts $grid_insts] {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "[$inst getName] orientation [$inst getOrient]" }
    if {[um [$box xMin]] < [lindex $core_box 0] || [um [$box yMin]] < [lindex $core_box 1] ||
        [um [$box xMax]] > [lindex $core_box 2] || [um [$box yMax]] > [lindex $core_box 3]} {
        lappend problems "[$inst getName] outside the core"
    }
    if {[um [$box xMax]] > $half_width - $margin_x && [um [$box yMax]] > $half_height - $margin_y} {
        lappend problems "[$inst getName] in the notch"
    }
    foreach other [concat $ring_insts $grid_insts] {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $problems]} { error "illegal macros: [join $problems {; }]" }

# Utilization over the L
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {$height - 2 * $margin_y}]
set l_area [expr {$core_width * $core_height - $half_width * $half_height}]
set report [open $reports/floorplan.rpt w]
puts $report "outline $outline"
puts $report [format "die_um %.2f %.2f" $width $height]
puts $report [format "notch_um %.2f %.2f %.2f %.2f" {*}$notch]
puts $report [format "core_margin_um %.2f %.2f" $margin_x $margin_y]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "l_core_target_um2 %.1f" $l_core_area]
puts $report [format "l_core_um2 %.1f" $l_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_l %.3f" [expr {($cell_area + $macro_area) / $l_area}]]
puts $report [format "utilization_rows %.3f" [expr {$cell_area / $row_area}]]
close $report

save_stage floorplan
write_def $::env(STAGE_DIR)/floorplan.def
