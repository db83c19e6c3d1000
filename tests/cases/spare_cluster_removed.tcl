# The final bme database without spare cluster c21, for the spare check's failure test

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set removed 0
# The spares and their tie nets are dont_touch, which odb enforces.
foreach net [$block getNets] {
  if {[string match spare_c21_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_c21_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_c21_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  error "bad input: no cluster spare_c21"
}
puts "bad input: $removed cells of spare_c21 removed"
write_db $::env(BAD_ODB)
