# Clock trunk and tree preparation, sourced before clock_tree_synthesis

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Clock wires on M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts block pins on a macro tree of their own, which clocks
# the SRAMs well before the registers. We take them off here, and post_cts.tcl
# hangs each one on a leaf of the register tree.
set ::bme_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is not connected"
  }
  lappend ::bme_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::bme_sram_clocks] != 8} {
  error "cts: [llength $::bme_sram_clocks] SRAM clock pins found, 8 expected"
}

# Clock gate drive
# The RTL instantiates ICGx1, whose output takes about 120 ps to slew into
# the root of a gated tree at the slow corner. Every gate is taken to ICGx4,
# which has the same pins. ICG cells are dont_use, so repair leaves them.
set gate_master [$db findMaster $::env(BME_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "cts: no cell $::env(BME_CLOCK_GATE)"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    if {![$inst swapMaster $gate_master]} {
      error "cts: cannot resize [$inst getName] to $::env(BME_CLOCK_GATE)"
    }
    incr gates
  }
}
puts "cts: $gates clock gates resized to $::env(BME_CLOCK_GATE)"

# Sink centroid
set clock_net [[$block findBTerm clk] getNet]
set sink_x 0.0
set sink_y 0.0
set sinks [$clock_net getITerms]
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  set sink_x [expr {$sink_x + $x}]
  set sink_y [expr {$sink_y + $y}]
}
set sink_x [expr {round($sink_x / [llength $sinks])}]
set sink_y [expr {round($sink_y / [llength $sinks])}]

# Trunk path
# The trunk leaves the clk pin east, drops into the band south of the SRAM
# columns and runs east along it to the sink centroid. Buffers above a macro
# could not be placed, so the band is kept 6 um clear of the columns.
set core [$block getCoreArea]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_y [expr {$macro_bottom - 6 * $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set west_x [expr {[$core xMin] + 4 * $dbu}]
set tap_y [expr {min($sink_y, $band_y)}]
set corners [list [list $west_x $pin_y] [list $west_x $band_y] [list $sink_x $band_y] [list $sink_x $tap_y]]

# Trunk buffers, evenly spaced and at most 140 um apart
# The last trunk net runs on to the root of the tree that the builder puts
# near the sink centroid.
# BUFx24 is kept out of the tree builder's own list, or it would take the
# trunk nets for finished trees and skip them (CTS-0105).
set trunk_master [$db findMaster $::env(BME_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "cts: no cell $::env(BME_TRUNK_BUFFER)"
}
set path_length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set path_length [expr {$path_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {max(1, int(ceil($path_length / (140.0 * $dbu))))}]
set points {}
for {set k 0} {$k < $segments} {incr k} {
  set distance [expr {double($k) * $path_length / $segments}]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $corners end]} {
      set fraction [expr {$length ? min(1.0, $distance / $length) : 0.0}]
      lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
      break
    }
    set distance [expr {$distance - $length}]
  }
}

set net $clock_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$index]
  lassign $point x y
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr index
}

# Sinks move to the last trunk net
foreach sink $sinks {
  $sink disconnect
  $sink connect $net
}
puts [format "cts: trunk of %d buffers from the clk pin toward (%.1f, %.1f), %d sinks on %s" \
  $index [expr {$sink_x / $dbu}] [expr {$tap_y / $dbu}] [llength $sinks] [$net getName]]

global_connect
