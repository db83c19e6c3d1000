# bme pins from flow/pin_order.cfg: inputs west, outputs east, ring links south and north

source $::env(BME_PLAN_TCL)
set block [ord::get_db_block]
lassign $bme_plan(die) die_left die_bottom die_right die_top
lassign $bme_plan(core) core_left core_bottom core_right core_top

# Track grids of the pin layers
set track_offset 0.012
set track_pitch 0.048
set ring_pitch [expr {4 * $track_pitch}]

proc on_track {value} {
  upvar track_offset offset track_pitch pitch
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# A bus stands for its bits, lowest index first.
proc expand {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: $name in pin_order.cfg matches no port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set order [dict create]
set channel [open $::env(BME_ROOT)/flow/pin_order.cfg]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set names {}
  foreach name [lrange $line 1 end] {
    lappend names {*}[expand $block $name]
  }
  dict set order [lindex $line 0] $names
}
close $channel

# West and east edges
# Pins spread evenly over the core height, on M4 tracks.
foreach {edge x} [list west $die_left east $die_right] {
  set names [dict get $order $edge]
  set step [expr {($core_top - $core_bottom) / [llength $names]}]
  set last -1
  set index 0
  foreach name $names {
    set y [on_track [expr {$core_bottom + ($index + 0.5) * $step}]]
    if {$y <= $last} {
      error "pins: too many pins for the $edge edge"
    }
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
    set last $y
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, [format %.3f $step] um apart"
}

# Ring links
# Each south pin and its north twin share one M5 track at x_r, so that the
# stacked copies abut.
set south [dict get $order south]
set north [dict get $order north]
if {[llength $south] != [llength $north]} {
  error "pins: [llength $south] south and [llength $north] north ring pins"
}
set x [on_track $bme_plan(ring_x)]
foreach south_name $south north_name $north {
  place_pin -pin_name $south_name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.240} -force_to_die_boundary
  place_pin -pin_name $north_name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [format %.3f [expr {$x + $ring_pitch}]]
}
puts "pins: [llength $south] ring pairs from x [on_track $bme_plan(ring_x)] to [format %.3f [expr {$x - $ring_pitch}]]"

# Every port has its place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not in pin_order.cfg"
  }
}
