# Clock tree of clk, built here before the tree builder runs
#
# The tree has one shape for every register: the clk pin, a trunk to the
# root, a binary tree of equal depth down to the taps, a clock gate (or a
# group buffer for ungated registers), one leaf buffer, and the register.
# Clock gates are split by placement region, so that every gate drives a few
# leaf buffers near its own loads. The tree builder then only builds the ring
# clock's tree, under the pin buffer that ring_clock.tcl fixed at the floorplan.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set_wire_rc -clock -layer M5

proc bme_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts: no cell $name"
  }
  return $master
}

set gate_master [bme_master $::env(BME_CLOCK_GATE)]
set node_master [bme_master $::env(BME_CLOCK_NODE)]
set leaf_master [bme_master $::env(BME_CLOCK_LEAF)]
set group_master [bme_master $::env(BME_CLOCK_GROUP)]
set trunk_master [bme_master $::env(BME_TRUNK_BUFFER)]
set leaf_size $::env(BME_CLOCK_LEAF_SIZE)
set leaf_span [expr {$::env(BME_CLOCK_LEAF_SPAN) * $dbu}]
set leaf_load [expr {$::env(BME_CLOCK_LEAF_LOAD) * double($dbu)}]
set gate_leaves $::env(BME_CLOCK_GATE_LEAVES)
set gate_span [expr {$::env(BME_CLOCK_GATE_SPAN) * $dbu}]
set tap_gates $::env(BME_CLOCK_TAP_GATES)

# Keep-outs
# Clock cells go beside the SRAMs, never on them. A point inside a macro
# (with a 2 um margin) moves to the nearest free side.
set core [$block getCoreArea]
set ::bme_keepouts {}
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::bme_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set ::bme_core [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
  [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

proc bme_free_point {x y} {
  lassign $::bme_core core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  foreach box $::bme_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set options {}
      if {$x0 > $core_x0} { lappend options [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < $core_x1} { lappend options [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > $core_y0} { lappend options [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < $core_y1} { lappend options [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -real -index 0 $options] 0] distance x y
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc bme_place {inst x y} {
  lassign [bme_free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Items are {x y payload}. The median cut along the longer side keeps both
# halves the same size, so every branch of a tree gets the same depth.
proc bme_extent {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc bme_halves {items} {
  lassign [bme_extent $items] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A cluster is also cut when its count times its span (the product of its
# pins and its half perimeter in DBU) exceeds max_load: the wire's resistance
# grows with the span and its load with both, so the slew at the far pins
# follows roughly their product.
proc bme_clusters {items max_count max_span {max_load 0}} {
  lassign [bme_extent $items] width height
  set span [expr {$width + $height}]
  if {[llength $items] <= 1 || ([llength $items] <= $max_count && $span <= $max_span
      && ($max_load == 0 || [llength $items] * double($span) <= $max_load))} {
    return [list $items]
  }
  set clusters {}
  foreach half [bme_halves $items] {
    lappend clusters {*}[bme_clusters $half $max_count $max_span $max_load]
  }
  return $clusters
}

proc bme_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc bme_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cts: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

proc bme_buffer {master name input_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cts: cannot create $name"
  }
  bme_place $inst $x $y
  [$inst findITerm A] connect $input_net
  set output_net [bme_clock_net ${name}_out]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Sinks of clk
# Every new net is named after its driver with _out added, since a netlist
# cannot give a net and a cell the same name.
# Registers and SRAMs on clk itself are ungated; every other load must be a
# clock gate whose own loads are registers.
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated [list $x $y $iterm]
  }
}

set groups {}
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      error "cts: clock gate [[$iterm getInst] getName] behind [$gate getName]"
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  lappend groups [list $gate $sinks]
}
lappend groups [list "" $ungated]

# Leaves and split gates
# Each group's registers are cut into leaf clusters, and the leaves into sets
# near one another. The first set keeps the gate, and every further set gets
# a copy with the same enable and test pins.
set taps {}
set leaf_count 0
set copies 0
set group_index 0
foreach group $groups {
  lassign $group gate sinks
  # Each SRAM gets a leaf of its own, since its clock pin is far heavier than
  # a register's.
  set leaves {}
  set registers {}
  foreach sink $sinks {
    if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
      lappend leaves [list {*}[lrange $sink 0 1] [list $sink]]
    } else {
      lappend registers $sink
    }
  }
  foreach cluster [bme_clusters $registers $leaf_size $leaf_span $leaf_load] {
    lassign [bme_centroid $cluster] x y
    lappend leaves [list $x $y $cluster]
  }
  set set_index 0
  foreach leaf_set [bme_clusters $leaves $gate_leaves $gate_span] {
    lassign [bme_centroid $leaf_set] x y
    if {$gate eq ""} {
      set name clk_group_$group_index
      set driver [odb::dbInst_create $block $group_master $name]
      set input [$driver findITerm A]
      set output_net [bme_clock_net ${name}_out]
      [$driver findITerm Y] connect $output_net
      incr group_index
    } elseif {$set_index == 0} {
      set driver $gate
      if {![$driver swapMaster $gate_master]} {
        error "cts: cannot resize [$gate getName] to [$gate_master getName]"
      }
      set input [$driver findITerm CLK]
      set output_net [[$driver findITerm GCLK] getNet]
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$set_index"]
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set input [$driver findITerm CLK]
      set output_net [bme_clock_net "[[[$gate findITerm GCLK] getNet] getName]_$set_index"]
      [$driver findITerm GCLK] connect $output_net
      incr copies
    }
    bme_place $driver $x $y
    lappend taps [list $x $y $input]
    incr set_index

    foreach leaf $leaf_set {
      lassign $leaf leaf_x leaf_y cluster
      set leaf_net [bme_buffer $leaf_master clk_leaf_$leaf_count $output_net $leaf_x $leaf_y]
      incr leaf_count
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
}
puts [format "cts: %d gates (%d copies) and %d group buffers over %d leaf buffers" \
  [expr {[llength $gates] + $copies}] $copies $group_index $leaf_count]

# Top tree
# Binary and of equal depth, cut at the median of the gates below each node,
# so that a tap drives at most BME_CLOCK_TAP_GATES gates. Taps sit at the
# centroid of their gates, and every node above at the midpoint of its two
# children, so that both branches of a node get the same wire length.
set depth [expr {max(0, int(ceil(log(double([llength $taps]) / $tap_gates) / log(2))))}]
set ::bme_node_count 0
proc bme_node {x y depth} {
  set master [expr {$depth >= $::bme_depth - 1 ? $::bme_top_master : $::bme_node_master}]
  set inst [odb::dbInst_create [ord::get_db_block] $master clk_node_$::bme_node_count]
  incr ::bme_node_count
  bme_place $inst $x $y
  set net [bme_clock_net [$inst getName]_out]
  [$inst findITerm Y] connect $net
  return $inst
}

proc bme_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bme_branch {items depth} {
  if {$depth == 0} {
    set node [bme_node {*}[bme_centroid $items] $depth]
    foreach item $items {
      [lindex $item 2] connect [[$node findITerm Y] getNet]
    }
    return $node
  }
  set children [lmap half [bme_halves $items] {bme_branch $half [expr {$depth - 1}]}]
  set node [bme_node {*}[bme_centroid [lmap child $children {bme_center $child}]] $depth]
  foreach child $children {
    [$child findITerm A] connect [[$node findITerm Y] getNet]
  }
  return $node
}

# The root and the level below it drive the longest wires and get the trunk's cell.
set ::bme_node_master $node_master
set ::bme_top_master $trunk_master
set ::bme_depth $depth
foreach tap $taps {
  [lindex $tap 2] disconnect
}
set root [bme_branch $taps $depth]
lassign [bme_center $root] root_x root_y

# Trunk
# The first buffer sits at the clk pin, and one more every
# BME_CLOCK_TRUNK_SPAN along the way to the root.
set trunk_span [expr {$::env(BME_CLOCK_TRUNK_SPAN) * $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {max([$pin_box xMax], [$core xMin] + 2 * $dbu)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set segments [expr {max(1, int(ceil($length / double($trunk_span))))}]
set net $clock_net
for {set k 0} {$k < $segments} {incr k} {
  set fraction [expr {double($k) / $segments}]
  set net [bme_buffer $trunk_master clk_trunk_$k $net \
    [expr {$pin_x + $fraction * ($root_x - $pin_x)}] [expr {$pin_y + $fraction * ($root_y - $pin_y)}]]
}
[$root findITerm A] connect $net
puts [format "cts: trunk of %d buffers to the root at (%.1f, %.1f), tree of %d nodes over %d levels to %d taps, %d gate and group pins" \
  $segments [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $::bme_node_count [expr {$depth + 1}] \
  [expr {1 << $depth}] [llength $taps]]

# Ring clock
# The tree builder builds the ring clock below ring_clk_root_out (CTS_ARGS).
# remove_buffers in global placement takes out the forwarding buffer to
# ring_clk_out and merges that net into the port's net, so the output net of
# the pin buffer gets its name back here.
set ring_root [$block findInst ring_clk_root]
if {$ring_root eq "NULL" || ![$ring_root isFixed]} {
  error "cts: ring_clk_root is missing or not fixed at the ring_clk_in pin"
}
set ring_net [[$ring_root findITerm Y] getNet]
if {[$ring_net getName] ne "ring_clk_root_out" && ![$ring_net rename ring_clk_root_out]} {
  error "cts: cannot name the net of ring_clk_root/Y ring_clk_root_out"
}
$ring_net setSigType CLOCK

# Ring clock leaves
# The tree builder clusters by its own rule, and with the pin buffer at the
# south pin it hung the two flops of the ring reset synchronizer, beside that
# pin, on a buffer 80 um north of them (68.6 ps of slew at TT in run
# release_11). Its clustering options did not change that (run
# ring_tree_trial). So the ring's registers are cut into leaves here, by the
# same median cuts as clk's, and the tree builder builds only the levels from
# ring_clk_root_out down to these leaf buffers and the ring_clk_out buffer.
set ring_leaf_master [bme_master $::env(BME_RING_LEAF)]
set ring_clock_pins {}
foreach pin [all_registers -clock_pins] {
  # The database escapes brackets in names, and the timer does not.
  dict set ring_clock_pins [string map {\\ ""} [get_full_name $pin]] 1
}
set ring_registers {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![dict exists $ring_clock_pins $name]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend ring_registers [list $x $y $iterm]
}
set ring_leaves 0
foreach cluster [bme_clusters $ring_registers $::env(BME_RING_LEAF_SIZE) \
    [expr {$::env(BME_RING_LEAF_SPAN) * $dbu}]] {
  lassign [bme_centroid $cluster] x y
  set leaf_net [bme_buffer $ring_leaf_master ring_leaf_$ring_leaves $ring_net $x $y]
  incr ring_leaves
  foreach sink $cluster {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
puts [format "cts: %d ring clock registers on %d leaf buffers, %d other loads left on ring_clk_root_out" \
  [llength $ring_registers] $ring_leaves [expr {[llength [$ring_net getITerms]] - 1 - $ring_leaves}]]
if {$ring_leaves == 0} {
  error "cts: no ring clock register found on ring_clk_root_out"
}

global_connect
