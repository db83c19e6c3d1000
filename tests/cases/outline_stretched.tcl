# The bme floorplan with its die made 5 um wider, for the outline check's failure test

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + 5 * [$block getDefUnits]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts "bad input: die widened to [expr {double($wider) / [$block getDefUnits]}] um"
write_db $::env(BAD_ODB)
