# Release 2.0: release 1.0's open.tcl, and pins placed from a table
source [file join [file dirname [file normalize [info script]]] .. open.tcl]

# Signal pins placed as the table gives them (name, layer, centre and size in um), so that the chip takes this
# block in the place of the release that the table was read from
proc keep_pins {table} {
    set count 0
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr count
    }
    close $file
    return $count
}
