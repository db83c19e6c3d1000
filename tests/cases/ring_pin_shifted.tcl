# The bme floorplan with ring_data_out[5] moved two M5 tracks east, for the ring pin check's failure test

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set box [[$block findBTerm {ring_data_out[5]}] getBBox]
set units [$block getDefUnits]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units + 0.096}]
set y [expr {double([[$block getDieArea] yMax]) / $units}]
place_pin -pin_name {ring_data_out[5]} -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
puts "bad input: ring_data_out\[5\] moved to x $x um"
write_db $::env(BAD_ODB)
