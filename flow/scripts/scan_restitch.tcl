# Scan chains restitched along the built clock tree, sourced by post_cts.tcl
#
# Each chain keeps its flops, but they are put in order leaf by leaf, so that
# a shift link crosses from one leaf buffer to another only where it must.
# Links inside one leaf see almost no skew and need no hold buffers. A link
# into a leaf that is clocked later than its own needs delay, so leaves are
# visited from the latest clock arrival down, nearest first among those within
# BME_SCAN_LEAF_SKEW of the latest one left.

source [file dirname [info script]]/scan_nets.tcl

set block [ord::get_db_block]
set restitch_crossings_before 0
set restitch_crossings_after 0
set restitch_removed 0
set restitch_late_before 0
set restitch_late_after 0
set leaf_skew $::env(BME_SCAN_LEAF_SKEW)

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Early clock arrival at the fast corner, in ps
proc clock_arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

proc nearest {items point} {
  set best 0
  set best_distance inf
  set index 0
  foreach item $items {
    set distance [hop [lindex $item 1] $point]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

for {set chain 0} {$chain <= 15} {incr chain} {
  # Present order
  set start_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set net $start_net
  set flops {}
  while 1 {
    set scan_inputs [lmap item [scan_loads $net] {expr {[lindex $item 0] eq "si" ? [lindex $item 1] : [continue]}}]
    if {[llength $scan_inputs] != 1} {
      break
    }
    set flop [[lindex $scan_inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_driver [driver [[$block findBTerm scan_out\[$chain\]] getNet]]
  set out_input [single_input [$out_driver getInst]]
  if {$out_input eq ""} {
    error "scan restitch: scan_out\[$chain\] is not driven by a buffer"
  }

  # New order
  # The flops of a leaf are visited nearest first from the last one placed.
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set points [lmap flop $members {center [$flop getBBox]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set arrival [tcl::mathfunc::max {*}[lmap flop $members {clock_arrival $flop}]]
    lappend groups [list $leaf [list $x $y] $members $arrival]
  }
  set point [pin_point $block scan_in\[$chain\]]
  set order {}
  while {[llength $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 3}]]
    set band [lmap group $groups {expr {[lindex $group 3] >= $latest - $leaf_skew ? $group : [continue]}}]
    set index [lsearch -exact $groups [lindex $band [nearest $band $point]]]
    set members [lmap flop [lindex $groups $index 2] {list $flop [center [$flop getBBox]]}]
    set groups [lreplace $groups $index $index]
    while {[llength $members]} {
      set pick [nearest $members $point]
      lappend order [lindex $members $pick 0]
      set point [lindex $members $pick 1]
      set members [lreplace $members $pick $pick]
    }
  }

  # A synchronizer's first stage must not end a chain.
  if {[string match *_sync.first_stage* [[lindex $order end] getName]]} {
    set index [expr {[llength $order] - 2}]
    while {$index > 0 && [string match *_sync.first_stage* [[lindex $order $index] getName]]} {
      incr index -1
    }
    set last [lindex $order end]
    lset order end [lindex $order $index]
    lset order $index $last
  }

  foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
    if {[leaf_of $before] ne [leaf_of $after]} {
      incr restitch_crossings_before
      if {[clock_arrival $after] > [clock_arrival $before] + $leaf_skew} {
        incr restitch_late_before
      }
    }
  }
  foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
    if {[leaf_of $before] ne [leaf_of $after]} {
      incr restitch_crossings_after
      if {[clock_arrival $after] > [clock_arrival $before] + $leaf_skew} {
        incr restitch_late_after
      }
    }
  }

  # Stitch
  set net $first_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_input disconnect
  $out_input connect $net
}

# Buffers left driving nothing
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[single_input $inst] eq "" || [string match clk_* [$inst getName]] ||
        ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr restitch_removed
      set changed 1
    }
  }
}
puts "scan restitch: links between leaves $restitch_crossings_before before, $restitch_crossings_after after,\
  $restitch_removed idle buffers removed"
puts "scan restitch: links into a leaf clocked more than $leaf_skew ps later\
  $restitch_late_before before, $restitch_late_after after"

source [file dirname [info script]]/scan_trace.tcl
