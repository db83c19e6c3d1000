# SRAM clocks, constraints with the built tree, and timing repair after clock_tree_synthesis

set block [ord::get_db_block]

# Register tree leaves
# A leaf is a tree buffer that drives register clock pins and reaches the
# trunk through buffers alone, with no clock gate on the way.
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match clkload* $name]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_register 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {!$drives_register} {
    continue
  }
  set ungated 0
  set stage $inst
  while {1} {
    set input_net [[$stage findITerm A] getNet]
    if {[$input_net getName] in $trunk_nets} {
      set ungated 1
      break
    }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set stage [$driver getInst]
  }
  if {$ungated} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "post_cts: no ungated leaf of the register tree found"
}

# SRAM clock pins onto the nearest leaf
foreach item $::bme_sram_clocks {
  lassign $item name old_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm Y] getNet]
  puts [format "post_cts: %s/clk on %s, %.1f um away" $name [[[$best findITerm Y] getNet] getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Tree balance, on the constraints from placement
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]

# Constraints with the built tree
# SDC_FILE is gone by this step, so the flow SDC comes in under its own name.
# Port budgets then refer to the registers' mean arrival.
set ::clock_tree_built 1
source $::env(BME_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
