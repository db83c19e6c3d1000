# Spare flop spare_c37_sdfh_1 used with its SE taken off the tie onto the scan enable, for the spare check's failure test

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_c37_sdfh_1]
if {$flop eq "NULL"} {
  error "bad input: no spare_c37_sdfh_1"
}

# Nearest function flop
lassign [$flop getLocation] x y
set neighbour ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] other_x other_y
  set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
  if {$neighbour eq "" || $distance < $nearest} {
    set neighbour $inst
    set nearest $distance
  }
}

# Clock, data and scan enable of the neighbour, output on a net of its own
# The tie net is don't-touch, which stops a disconnect, so it is released for
# the change and set again after it.
set low [$block findNet spare_c37_low]
$low setDoNotTouch 0
foreach pin {CLK D SE} {
  set net [[$neighbour findITerm $pin] getNet]
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "bad input: $pin of spare_c37_sdfh_1 on [$net getName] ([$neighbour getName])"
}
[$flop findITerm QN] connect [odb::dbNet_create $block spare_c37_sdfh_1_qn]
$low setDoNotTouch 1
write_db $::env(BAD_ODB)
