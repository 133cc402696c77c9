# Cells, connections and wires of a routed database, before and after a change on it

proc record_layout {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire length] [$wire count]] }
    }
    list $cells $pins $wires
}

# Writes each change and returns the counts. Fill is left out.
proc report_changes {block before file {fill_pattern sg13g2_fill_*}} {
    lassign $before cells pins wires
    lassign [record_layout $block] cells_now pins_now wires_now
    set out [open $file w]
    set counts [dict create added 0 removed 0 resized 0 moved 0 rewired 0 rerouted 0]
    dict for {name record} $cells_now {
        lassign $record master x y orient
        if {[string match $fill_pattern $master]} continue
        if {![dict exists $cells $name]} {
            puts $out [format "added    %-40s %-18s %10.3f %10.3f %s" $name $master [expr {$x / 1000.0}] \
                           [expr {$y / 1000.0}] $orient]
            dict incr counts added
            continue
        }
        lassign [dict get $cells $name] old_master old_x old_y
        if {$old_master ne $master} {
            puts $out [format "resized  %-40s %s -> %s" $name $old_master $master]
            dict incr counts resized
        }
        if {$old_x != $x || $old_y != $y} {
            puts $out [format "moved    %-40s %10.3f %10.3f -> %10.3f %10.3f" $name [expr {$old_x / 1000.0}] \
                           [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            dict incr counts moved
        }
    }
    dict for {name record} $cells {
        if {[string match $fill_pattern [lindex $record 0]] || [dict exists $cells_now $name]} continue
        puts $out [format "removed  %-40s %s" $name [lindex $record 0]]
        dict incr counts removed
    }
    dict for {pin net} $pins_now {
        if {[dict exists $pins $pin] && [dict get $pins $pin] ne $net} {
            puts $out [format "rewired  %-40s %s -> %s" $pin [dict get $pins $pin] $net]
            dict incr counts rewired
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set size [expr {[dict exists $wires_now $name] ? [dict get $wires_now $name] : {}}]
        if {![dict exists $wires $name] || [dict get $wires $name] ne $size} {
            puts $out "rerouted $name"
            dict incr counts rerouted
        }
    }
    dict for {kind count} $counts { puts $out "total $kind $count" }
    close $out
    return $counts
}
