# Port timing of bme at one corner, from the flat layout or from its Liberty model
# Run by scripts/liberty_check.py, from the project root, with the LIBERTY_CHECK_* variables set

proc fail {message} {
  puts "liberty_timing: $message"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set side [env_value LIBERTY_CHECK_SIDE]
set clocking [env_value LIBERTY_CHECK_CLOCKS]
set output [env_value LIBERTY_CHECK_OUT]
set sdc [readable [env_value LIBERTY_CHECK_SDC]]
set driver [env_value LIBERTY_CHECK_DRIVER]
set load_ff [env_value LIBERTY_CHECK_LOAD_FF]

# Libraries of the corner
foreach lib [env_value LIBERTY_CHECK_LIBS] {
  read_liberty [readable $lib]
}

# Design
if {$side eq "flat"} {
  read_db [readable [env_value LIBERTY_CHECK_ODB]]
} elseif {$side eq "model"} {
  # The late model times setup and the latest arrivals, the early one hold
  # and the earliest, as a top reads them.
  set model [readable [env_value LIBERTY_CHECK_MODEL]]
  set early_model [readable [env_value LIBERTY_CHECK_MODEL_EARLY]]
  read_liberty -max $model
  read_liberty -min $early_model
  set cells [get_lib_cells -quiet */bme]
  if {[llength $cells] != 2} {
    fail "$model and $early_model do not hold one cell bme each"
  }
  set cell [lindex $cells 0]

  # The model is placed alone in a wrapper with the same ports, so that it is
  # timed as the chip's timer will see it.
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1}]
      dict set widths $base $width
      dict set directions $base $direction
    } elseif {[regexp {^\w+$} $name] && ![dict exists $widths $name]} {
      dict set widths $name 0
      dict set directions $name $direction
    }
  }
  set ports [lsort [dict keys $widths]]
  set lines [list "module bme_model_check ([join $ports {, }]);"]
  foreach port $ports {
    set width [dict get $widths $port]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  [dict get $directions $port] $range$port;"
  }
  set connections [lmap port $ports {string cat ".$port" "($port)"}]
  lappend lines "  bme u_bme ([join $connections {, }]);" "endmodule"
  set wrapper [file rootname $output].v
  set channel [open $wrapper w]
  puts $channel [join $lines \n]
  close $channel
  read_verilog $wrapper
  link_design bme_model_check
} else {
  fail "LIBERTY_CHECK_SIDE must be flat or model, not $side"
}
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  fail "the session's units are not ps and fF"
}

# Clocks, case analysis and exceptions of the mode
# Only these lines of the SDC are read, because write_timing_model keeps them
# and leaves out the port budgets, drivers, loads and derates. The forwarded
# clock is measured here as the delay to its port. The crossing's bound is a
# variable of the mode, so its line is read too.
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(create_clock|set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set crossing_delay)\s} $line]} {
    eval $line
  }
}
close $channel
set clocks [lmap clock [all_clocks] {
  if {![llength [get_property $clock sources]]} continue
  set clock
}]
if {![llength $clocks]} {
  fail "$sdc creates no clock on a port"
}
if {$clocking eq "propagated"} {
  set_propagated_clock $clocks
} elseif {$clocking ne "ideal"} {
  fail "LIBERTY_CHECK_CLOCKS must be propagated or ideal, not $clocking"
}

# Each clock alone
# Every end kept below is launched and captured by one clock, as in the
# model, so paths between the clocks are cut here.
set groups {}
foreach clock $clocks {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# Port conditions
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load_ff [all_outputs]

# Parasitics
if {$side eq "flat"} {
  set spef [env_value LIBERTY_CHECK_SPEF]
  read_spef [readable $spef]
}

set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set name
}]]
set outputs [lsort -dictionary [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]]

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
  lappend rows [list port $name $direction - -]
}

set started [clock seconds]

# Setup and hold at the inputs
# The value is the model's own measure: data delay less clock latency plus
# the register's margin, the worst over every register that the input reaches.
# An end under set_max_delay (the reset pins) counts the same way, as it does
# in the model. In the model every check of an input ends at the same pin, so
# each end may carry several paths.
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
}
foreach port $data_inputs {
  foreach edge {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                   -group_path_count 20 -endpoint_path_count 8] {
      if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} {
        continue
      }
      set target_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      if {[$end min_max] eq "max"} {
        set key [list setup_${target_edge}_$edge [get_name [$end target_clk]]]
        set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set key [list hold_${target_edge}_$edge [get_name [$end target_clk]]]
        set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      }
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      lassign $key kind clock_name
      lappend rows [list $kind $port $clock_name in [ps $value]]
    }
  }
}
foreach clock $clocks {
  unset_input_delay -clock $clock [get_ports $data_inputs]
}

puts "liberty_timing: inputs [expr {[clock seconds] - $started}] s"

# Clock to output, latest and earliest
foreach clock $clocks {
  set clock_name [get_name $clock]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port $outputs {
    foreach launch {rise fall} {
      set edge_time [$clock time $launch]
      foreach edge {rise fall} {
        foreach path_delay {max min} {
          set ends [find_timing_paths -${launch}_from $clock -${edge}_to [get_ports $port] -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends]} {
            set kind [expr {$path_delay eq "max" ? "output_late" : "output_early"}]
            set value [expr {[[lindex $ends 0] data_arrival_time] - $edge_time}]
            lappend rows [list ${kind}_${launch}_$edge $port $clock_name out [ps $value]]
          }
        }
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

puts "liberty_timing: outputs [expr {[clock seconds] - $started}] s"

# Paths from input to output
# None is expected. Any that is found is compared like the other arcs.
set_input_delay 0 -clock [lindex $clocks 0] [get_ports $data_inputs]
set_output_delay 0 -clock [lindex $clocks 0] [get_ports $outputs]
foreach end [find_timing_paths -from [get_ports $data_inputs] -to [get_ports $outputs] -path_delay max \
               -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  lappend rows [list through [get_full_name [$end pin]] $start out [ps [$end data_arrival_time]]]
}

set channel [open $output w]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "liberty_timing: $side, [llength $rows] rows in $output"
