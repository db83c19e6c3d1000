# Clock tree balance after the tree builder, sourced by post_cts.tcl
# The builder misjudges the delay under our clock gates, so whole gated
# branches land 60 ps late and leaf clusters spread by 80 ps. We move each
# clock gate, then each leaf buffer, onto the tree net whose arrival brings its
# registers nearest a common target, within the same gated branch. No cell is
# added. Arrivals are the slow corner's, with the clock wires estimated on M5.

set ::dbu [[ord::get_db_block] getDefUnits]
set ::balance_wire_ps_per_um 0.12
set ::balance_max_um 80.0
set ::balance_max_loads 48
set ::balance_min_gain_ps 4.0

proc bme_pin_xy {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return {}
  }
  lassign [$db_pin getAvgXY] found x y
  return [list $x $y]
}

# Walks the tree of clk and fills ::tree: for each net its domain (the clock
# gate above it, or top), parity, driver pin and loads; for each movable cell
# its kind, domain and input pin; for each sink its arrival and cell above.
proc bme_tree_read {} {
  global tree
  set tree [dict create nets {} cells {} sinks {}]
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  set root [get_nets [$root_net getName]]
  set queue [list [list $root top 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net domain parity driver
    if {$net in {"" NULL}} {
      continue
    }
    set net_name [get_full_name $net]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      lappend loads $pin
      if {[string match ICG* $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict set tree cells $cell_name [list gate $domain $pin $net_name]
        lappend queue [list [get_nets -of_objects $output] $cell_name $parity $output]
      } elseif {[get_property $pin is_register_clock] || [string match *u_macro/clk [get_full_name $pin]]} {
        dict set tree sinks [get_full_name $pin] [list [get_property $pin arrival_max_rise] $net_name]
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} {
          dict set tree cells $cell_name [list buffer $domain $pin $net_name]
          lappend queue [list $output_net $domain $parity $output]
        }
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend queue [list [get_nets -of_objects $output] $domain [expr {1 - $parity}] $output]
      }
    }
    dict set tree nets $net_name [list $domain $parity $driver $loads [sta::sta_to_db_net $net]]
  }
}

# Mean late arrival of the sinks on each net and below each clock gate
proc bme_group_means {} {
  global tree group_mean
  set sums [dict create]
  dict for {sink item} [dict get $tree sinks] {
    lassign $item arrival net
    foreach key [list net:$net gate:[lindex [dict get $tree nets $net] 0]] {
      dict incr sums $key.count
      if {![dict exists $sums $key.total]} {
        dict set sums $key.total 0.0
      }
      dict set sums $key.total [expr {[dict get $sums $key.total] + $arrival}]
    }
  }
  set group_mean [dict create]
  dict for {key value} $sums {
    if {[string match *.count $key]} {
      set group [string range $key 0 end-6]
      dict set group_mean $group [expr {[dict get $sums $group.total] / $value}]
    }
  }
}

# Moves each cell of a kind onto the net that brings its group nearest the
# target, and returns the number moved.
proc bme_balance_pass {kind target} {
  global tree group_mean balance_wire_ps_per_um balance_max_um balance_max_loads balance_min_gain_ps dbu
  bme_group_means
  set moved 0
  set taken {}
  set net_info [dict get $tree nets]
  dict for {cell_name item} [dict get $tree cells] {
    lassign $item cell_kind domain input_pin input_net
    if {$cell_kind ne $kind} {
      continue
    }
    set cell [get_cells -of_objects $input_pin]
    set output_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    if {$kind eq "gate"} {
      set key gate:$cell_name
      set group [expr {[dict exists $group_mean gate:$cell_name] ? [dict get $group_mean gate:$cell_name] : ""}]
    } else {
      # A leaf buffer drives registers alone.
      if {![dict exists $net_info $output_net]} {
        continue
      }
      set leaf 1
      foreach load [lindex [dict get $net_info $output_net] 3] {
        if {![dict exists $tree sinks [get_full_name $load]]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        continue
      }
      set key net:$output_net
      set group [expr {[dict exists $group_mean net:$output_net] ? [dict get $group_mean net:$output_net] : ""}]
    }
    if {$group eq ""} {
      continue
    }
    set error [expr {$group - $target}]
    set input_arrival [get_property $input_pin arrival_max_rise]
    set wanted [expr {$input_arrival - $error}]
    set xy [bme_pin_xy $input_pin]
    if {![llength $xy]} {
      continue
    }
    lassign $xy x y
    lassign [dict get $net_info $input_net] - parity
    set best ""
    set best_error [expr {abs($error)}]
    dict for {net_name info} $net_info {
      lassign $info net_domain net_parity driver loads
      if {$net_domain ne $domain || $net_parity != $parity || $net_name eq $output_net || $driver eq ""} {
        continue
      }
      if {$net_name ne $input_net && ([llength $loads] >= $balance_max_loads || $net_name in $taken
          || [dict exists $::balance_refused $cell_name|$net_name])} {
        continue
      }
      set driver_xy [bme_pin_xy $driver]
      if {![llength $driver_xy]} {
        continue
      }
      lassign $driver_xy driver_x driver_y
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$net_name ne $input_net && $distance > $balance_max_um} {
        continue
      }
      if {$net_name eq $input_net} {
        set predicted $input_arrival
      } else {
        set predicted [expr {[get_property $driver arrival_max_rise] + $balance_wire_ps_per_um * $distance}]
      }
      set predicted_error [expr {abs($predicted - $wanted)}]
      if {$predicted_error < $best_error - $balance_min_gain_ps} {
        set best $net_name
        set best_error $predicted_error
        set best_predicted $predicted
      }
    }
    if {$best ne "" && $best ne $input_net} {
      set db_pin [sta::sta_to_db_pin $input_pin]
      $db_pin disconnect
      $db_pin connect [lindex [dict get $net_info $best] 4]
      lappend taken $best $input_net
      lappend ::balance_moves [list $input_pin $best_predicted $wanted $db_pin [lindex [dict get $net_info $input_net] 4] \
        $key [expr {abs($error)}] $cell_name|$best]
      incr moved
    }
  }
  return $moved
}

# Buffers left driving nothing
proc bme_remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_* $name]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

proc bme_report {label target} {
  global tree
  set arrivals [lmap item [dict values [dict get $tree sinks]] {lindex $item 0}]
  set arrivals [lsort -real $arrivals]
  puts [format "clock_balance: %s: %d sinks, late arrival %.1f to %.1f ps, target %.1f" $label \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
}

proc bme_spread {} {
  global tree
  set arrivals [lsort -real [lmap item [dict values [dict get $tree sinks]] {lindex $item 0}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# Target
# A percentile of the built tree's late arrivals. Late groups move up the tree
# and early ones down; a move that leaves its own group further from the target
# is taken back and refused for the later passes.
estimate_parasitics -placement
bme_tree_read
set ::balance_arrivals [lsort -real [lmap item [dict values [dict get $::tree sinks]] {lindex $item 0}]]
set ::balance_target [lindex $::balance_arrivals [expr {[llength $::balance_arrivals] * $::env(BME_CLOCK_TARGET_PERCENT) / 100}]]
bme_report "as built" $::balance_target

set ::balance_refused [dict create]
foreach kind {gate gate buffer buffer buffer buffer buffer buffer} {
  set ::balance_moves {}
  set moved [bme_balance_pass $kind $::balance_target]
  estimate_parasitics -placement
  bme_tree_read
  bme_group_means

  # Moves that left their own group further from the target are taken back.
  set refused 0
  foreach move [lreverse $::balance_moves] {
    lassign $move pin predicted wanted db_pin old_net key old_error pair
    set new_error [expr {[dict exists $::group_mean $key] ? abs([dict get $::group_mean $key] - $::balance_target) : 1e9}]
    if {$new_error > $old_error - 1.0} {
      $db_pin disconnect
      $db_pin connect $old_net
      dict set ::balance_refused $pair 1
      incr refused
    }
  }
  if {$refused} {
    estimate_parasitics -placement
    bme_tree_read
  }
  bme_report "[expr {$moved - $refused}] ${kind}s moved, $refused taken back" $::balance_target
}
set removed [bme_remove_idle_buffers]
estimate_parasitics -placement
bme_tree_read
bme_report "$removed idle buffers removed" $::balance_target
