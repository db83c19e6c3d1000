# Shift links between leaves by clock arrival, on the tree database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file dirname [info script]]/scan_nets.tcl

set ::clock_tree_built 1
source $::env(BME_FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set leaf_skew $::env(BME_SCAN_LEAF_SKEW)
set links 0
set crossings 0
set steps {0 5 10 15 20}
set later [dict create]
foreach step $steps {
  dict set later $step 0
}

proc arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

# Every clk chain from scan_in to scan_out
for {set chain 0} {$chain < 15} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  while 1 {
    set scan_inputs [lmap item [scan_loads $net] {expr {[lindex $item 0] eq "si" ? [lindex $item 1] : [continue]}}]
    if {[llength $scan_inputs] != 1} {
      break
    }
    set flop [[lindex $scan_inputs 0] getInst]
    if {$previous ne ""} {
      incr links
      if {[[[$previous findITerm CLK] getNet] getName] ne [[[$flop findITerm CLK] getNet] getName]} {
        incr crossings
        set difference [expr {[arrival $flop] - [arrival $previous]}]
        foreach step $steps {
          if {$difference > $step} {
            dict incr later $step
          }
        }
      }
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
}

puts "scan crossings: $links links on clk, $crossings between leaves"
foreach step $steps {
  puts [format "scan crossings: %d into a leaf clocked more than %d ps later (fast corner)" [dict get $later $step] $step]
}
puts "scan crossings: band of the restitch $leaf_skew ps"
