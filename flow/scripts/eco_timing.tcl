# Timing ECO on the routed bme: the last hold and slew misses, by threshold-voltage
# and delay-cell swaps, with the nets of every swapped cell rerouted
# Run by flow/flow.mk in the eco variant, whose results folder holds a copy of
# the routed database and its extracted SPEF. A swap keeps the cell's outline,
# so no cell moves; but a new master's pins need not lie where the old one's
# did (HB2xp67's output pin is shorter than BUFx2's, which left
# scan_in_buffered_12 open in trial hold_cell_sizing), so every net on a cell
# whose master was changed, even for a trial that was taken back, loses its
# wires and is routed again by incremental global and detailed route.
# Writes 5_route.odb for the stock finish and GDS steps only when the router
# leaves no marker and no signal net is open.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_0_routed.spef
}

source [file join [file dirname [info script]] route_checks.tcl]
set block [ord::get_db_block]

# The global router watches the netlist from here on: each master swap marks
# the nets on the cell's pins for rerouting.
bme_reroute_begin

# Every instance whose master a swap touched, taken back or not
set ::bme_touched [dict create]

# Slacks of path ends are in seconds.
set hold_margin [expr {$::env(BME_ECO_HOLD_MARGIN) * 1e-12}]
set setup_floor 0.0
set flavors {L R SL}

proc bme_flavor {master} {
  if {[regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

proc bme_master {inst} {
  get_property $inst ref_name
}

proc bme_swap {inst flavor} {
  lassign [bme_flavor [bme_master $inst]] stem
  set cell [lindex [get_lib_cells */$stem$flavor] 0]
  if {$cell eq ""} {
    return 0
  }
  dict set ::bme_touched [get_full_name $inst] 1
  replace_cell $inst $cell
  return 1
}

proc bme_hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e12}]] {
    lappend ends [$path_end pin]
  }
  return $ends
}

puts "eco_timing: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Slew
# The driver of each pin over its limit is taken one flavor faster, which
# drives harder from the same outline.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set drivers {}
set names {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco_timing: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[get_full_name $inst] ni $names} {
        lappend names [get_full_name $inst]
        lappend drivers $inst
      }
    }
  }
}
set faster_count 0
foreach inst $drivers {
  lassign [bme_flavor [bme_master $inst]] stem flavor
  set faster [dict get {R L L SL SL {}} $flavor]
  if {$faster ne "" && [bme_swap $inst $faster]} {
    incr faster_count
  }
}
puts "eco_timing: slew, [llength $drivers] drivers, $faster_count taken one flavor faster"

# Hold
# Each endpoint under the margin gets the cells of its shortest path, from the
# endpoint back, taken one flavor slower (SL to L, L to R) while that raises
# its hold slack and setup stays met everywhere. After each swap that is kept
# the shortest path is found again, since another path may then be the
# shortest.
proc bme_path_cells {path_end} {
  set names {}
  set insts {}
  # The path's pins run from the endpoint back through the launch clock's
  # tree, so the walk ends at the start register or input port.
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [bme_master $inst]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      break
    }
    if {[llength [bme_flavor $master]] == 0} {
      continue
    }
    if {[get_full_name $inst] ni $names} {
      lappend names [get_full_name $inst]
      lappend insts $inst
    }
  }
  return $insts
}

# A swap for hold must not add a slew or capacitance miss. In run release_11b
# the delay-cell step made the BUFx2 that drives the 150 um wire from
# scan_in[6] to its chain's first flop an HB2xp67, and sign-off then read
# 370 ps of slew at SS on that flop's SI (320 allowed). Every hold swap is
# therefore taken back when it raises either count over the whole block, at
# every corner loaded.
proc bme_electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc bme_hold_slack {endpoint} {
  [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0] slack
}

set electrical [bme_electrical_count]
puts "eco_timing: $electrical slew and capacitance misses before the hold swaps"
set swapped 0
set refused 0
set tried [dict create]
foreach endpoint [bme_hold_ends $hold_margin] {
  set slack [bme_hold_slack $endpoint]
  set progress 1
  while {$progress && $slack < $hold_margin} {
    set progress 0
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    foreach inst [bme_path_cells $path_end] {
      lassign [bme_flavor [bme_master $inst]] stem flavor
      set slower [dict get {SL L L R R {}} $flavor]
      set key "[get_full_name $inst] $slower"
      if {$slower eq "" || [dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      if {![bme_swap $inst $slower]} {
        continue
      }
      set new_slack [bme_hold_slack $endpoint]
      if {$new_slack > $slack && [sta::worst_slack_cmd max] >= $setup_floor
          && [bme_electrical_count] <= $electrical} {
        set slack $new_slack
        incr swapped
        set progress 1
        break
      }
      bme_swap $inst $flavor
      incr refused
    }
  }
}
puts "eco_timing: hold, $swapped cells taken slower, $refused swaps taken back"

# Hold by delay cells
# The flow loads no R flavor, so an LVT BUFx2 on a path still under the margin
# becomes the hold buffer HB2xp67 of the same outline. Its input pin covers the
# buffer's, but its output pin is shorter, so the routing, LVS and DRC checks
# of sign-off must pass on the result.
set delay_master [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0]
set delayed 0
foreach endpoint [bme_hold_ends $hold_margin] {
  set slack [bme_hold_slack $endpoint]
  set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  foreach inst [bme_path_cells $path_end] {
    if {$slack >= $hold_margin} {
      break
    }
    set master [bme_master $inst]
    if {![regexp {^BUFx2_ASAP7_75t_(L|SL)$} $master] || [dict exists $tried "[get_full_name $inst] HB"]} {
      continue
    }
    dict set tried "[get_full_name $inst] HB" 1
    dict set ::bme_touched [get_full_name $inst] 1
    replace_cell $inst $delay_master
    set new_slack [bme_hold_slack $endpoint]
    set new_electrical [bme_electrical_count]
    if {$new_slack > $slack && [sta::worst_slack_cmd max] >= $setup_floor
        && $new_electrical <= $electrical} {
      set slack $new_slack
      incr delayed
      puts "eco_timing: [get_full_name $inst] to HB2xp67, hold at [get_full_name $endpoint] [format %.2f [expr {$slack * 1e12}]] ps"
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      puts "eco_timing: [get_full_name $inst] to HB2xp67 taken back, hold at [get_full_name $endpoint] [format %.2f [expr {$new_slack * 1e12}]] ps with it, $new_electrical slew and capacitance misses with it, $electrical without"
    }
  }
}
puts "eco_timing: hold, $delayed buffers made delay cells"
puts "eco_timing: [bme_electrical_count] slew and capacitance misses after the hold swaps, $electrical before"

puts "eco_timing: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Reroute the nets of every touched cell and write 5_route.odb; fails on a
# marker or an open, and then writes nothing. The block must not be written
# after this: the open check has rewritten its wires.
bme_reroute_end $block [dict keys $::bme_touched] $::env(REPORTS_DIR)/5_4_eco_drc.rpt eco_timing \
  $::env(RESULTS_DIR)/5_route.odb
