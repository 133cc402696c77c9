# Die, core and signal pins of a DEF, read with the LEFs given, as a table for comparing two layouts

foreach lef $::env(FRAME_LEFS) { read_lef $lef }
read_def $::env(FRAME_DEF)
set block [ord::get_db_block]
proc um {args} { lmap value $args { expr {double($value) / [$::block getDbUnitsPerMicron]} } }
proc corners {box} { um [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set out [open $::env(FRAME_TABLE) w]
puts $out "die [corners [$block getDieArea]]"
puts $out "core [corners [$block getCoreArea]]"
set pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$port getName] [$port getIoType] [[$box getTechLayer] getName] [corners $box]"
            incr pins
        }
    }
}
close $out
if {$pins == 0} { error "no signal pins in $::env(FRAME_DEF)" }
