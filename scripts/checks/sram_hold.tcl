# Hold slack at every live SRAM input pin for one corner, with the launching register and the cells on the path

source [file join [file dirname [info script]] open_design.tcl]
set out [open $::env(CHECK_OUT) w]
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc centre {inst_name} {
    set box [[$::block findInst $inst_name] getBBox]
    format "%.1f\t%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Address, data, mask and enables of both ports; the delay and BIST pins are tied off by design.
set live {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_BM* B_MEN B_WEN B_REN}

# Macros by query of the layout's block instances, each listed with whether a Liberty cell times it
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
        puts $out [join [list macro [$inst getName] [$master getName] missing] \t]
        continue
    }
    set macro [get_full_name $cell]
    set liberty [expr {[get_property $cell liberty_cell] in {"" NULL} ? "none" : "liberty"}]
    puts $out [join [list macro $macro [$master getName] $liberty] \t]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin name]
        if {[get_property $pin direction] ne "input"} continue
        set keep 0
        foreach pattern $live { if {[string match $pattern $port]} { set keep 1 } }
        if {!$keep} continue

        lassign [[$inst findITerm $port] getAvgXY] found pin_x pin_y
        set location [format "%.1f\t%.1f" [expr {$pin_x / $micron}] [expr {$pin_y / $micron}]]
        set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            set kind untimed
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { set kind tied }
                }
            }
            puts $out [join [list $kind $macro $port $location] \t]
            continue
        }
        set end [lindex $ends 0]
        set start [get_property $end startpoint]
        set start_inst [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
        set start_location [expr {$start_inst eq "" ? "-\t-" : [centre $start_inst]}]
        set cells {}
        foreach point [get_property $end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} continue
            set cell_inst [get_cells -of_objects $point_pin]
            set cell_name [get_full_name $cell_inst]
            if {$cell_name eq $start_inst || $cell_name eq $macro} continue
            if {[get_property $point_pin direction] ne "output"} continue
            lappend cells "$cell_name,[get_property $cell_inst ref_name],[join [centre $cell_name] ,]"
        }
        puts $out [join [list path $macro $port $location [get_property $end slack] [get_full_name $start] \
                            $start_location [join $cells {;}]] \t]
    }
}
close $out
