# Insertion delay and skew of clk after clock tree synthesis, run from the project root
# Inputs: CHECK_ODB, SLOW_LIB_FILES, PLATFORM_DIR and, for extracted parasitics, CHECK_SPEF

set max_latency_ps 350.0
set max_skew_ps 80.0

proc fail {message} {
  puts "clock_check: $message"
  puts "clock_check: FAIL"
  exit 1
}

foreach name {CHECK_ODB SLOW_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(CHECK_ODB) {*}$::env(SLOW_LIB_FILES)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[sta::unit_scale_abbreviation time] ne "p"} {
  fail "the libraries' time unit is not ps"
}
set clock_tree_built 1
read_sdc constraints/bme_flow.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  # Clock nets are routed on M5 to M7, as the flow estimates them.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# Clock network
# We walk from the clk port through buffers, inverters and clock gates, and
# count the buffers and inverters in front of each register or SRAM clock pin.
# A sink with none in front of it is fed by no tree.
set depth [dict create]
set buffers 0
set others {}
set seen [dict create]
set root [[[ord::get_db_block] findBTerm clk] getNet]
set nets [list [list [get_nets [$root getName]] 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net level
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells -quiet */$master]
    if {[string match ICG* $master]} {
      set next $level
    } elseif {[get_property $pin is_register_clock]} {
      dict set depth $name $level
      continue
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      incr buffers
      set next [expr {$level + 1}]
    } else {
      lappend others $name
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL}} {
        lappend nets [list $output_net $next]
      }
    }
  }
}

# Every register and SRAM on clk must be reached, and nothing else.
set sinks [dict keys $depth]
set missed {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $depth [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
set unbuffered {}
foreach pin $sinks {
  if {[dict get $depth $pin] == 0} {
    lappend unbuffered $pin
  }
}
set srams [lsearch -all -inline $sinks *u_macro/clk]
puts "clock_check: $::env(CHECK_ODB)"
puts "clock_check: parasitics $parasitics"
puts "clock_check: [llength $sinks] clock pins of clk, [llength $srams] of them SRAMs, behind $buffers buffers and inverters"
if {[llength $missed]} {
  fail "[llength $missed] registers of clk not reached from the port, such as [lindex $missed 0]"
}
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAM clock pins found, 8 expected"
}
if {[llength $others]} {
  fail "clk reaches [llength $others] pins that are neither a tree cell nor a register, such as [lindex $others 0]"
}
if {[llength $unbuffered]} {
  fail "no clock tree: [llength $unbuffered] clock pins have no buffer in front of them, such as [lindex $unbuffered 0]"
}

# Latency
# Insertion delay is the latest arrival of the rising edge. Skew runs from the
# earliest early arrival to the latest late one, so the 5% derates count, as
# in the timer's own report_clock_latency.
set late {}
set early {}
foreach pin $sinks {
  set max_arrival [get_property [get_pins $pin] arrival_max_rise]
  set min_arrival [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $max_arrival] || ![string is double -strict $min_arrival]} {
    fail "no clock arrival at $pin"
  }
  lappend late [list $pin $max_arrival]
  lappend early [list $pin $min_arrival]
}
set late [lsort -real -index 1 $late]
set early [lsort -real -index 1 $early]
lassign [lindex $late end] last_pin max_latency
lassign [lindex $early 0] first_pin min_latency
set mean [expr {[tcl::mathop::+ {*}[lmap item $late {lindex $item 1}]] / [llength $late]}]
set skew [expr {$max_latency - $min_latency}]
set spread [expr {$max_latency - [lindex $late 0 1]}]
set levels [lmap pin $sinks {dict get $depth $pin}]

puts [format "clock_check: buffer levels %d to %d" [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
puts [format "clock_check: latency min %.1f ps early (%s), max %.1f ps late (%s), mean %.1f ps late" \
  $min_latency $first_pin $max_latency $last_pin $mean]
puts [format "clock_check: %s insertion delay %.1f ps (at most %.0f)" [expr {$max_latency <= $max_latency_ps ? "PASS" : "FAIL"}] \
  $max_latency $max_latency_ps]
puts [format "clock_check: %s skew %.1f ps (at most %.0f), %.1f ps between late arrivals alone" \
  [expr {$skew <= $max_skew_ps ? "PASS" : "FAIL"}] $skew $max_skew_ps $spread]
if {$max_latency > $max_latency_ps || $skew > $max_skew_ps} {
  puts "clock_check: FAIL"
  exit 1
}
puts "clock_check: PASS"
