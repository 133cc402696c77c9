# Picture of the placed layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false

# Below about 700 pixels across the cells are too small to be drawn. Without an area the offscreen window has no
# size yet, and the image stays empty.
set die [[ord::get_db_block] getDieArea]
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value * $scale} }]
save_image -area $area -width 800 $::env(PICTURE_PNG)
