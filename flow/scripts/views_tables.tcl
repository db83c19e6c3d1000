# Tables of a bme model from the layout's own timing, late (max) or early (min)
# Usage: tclsh flow/scripts/views_tables.tcl MODEL TIMING max|min LIBRARY OUTPUT DATA_MODEL...

proc fail {message} {
  puts stderr "views_tables: $message"
  exit 1
}

proc number_list {numbers} {
  return [join [lmap number $numbers {format %.5f $number}] ", "]
}

proc table {indent kind template axes values} {
  set lines [list "$indent$kind\($template\) \{"]
  set index 0
  foreach axis $axes {
    lappend lines "$indent  index_[incr index](\"[number_list $axis]\");"
  }
  lappend lines "$indent  values([join [lmap row $values {string cat \" [number_list $row] \"}] ", \\\n$indent    "]);"
  lappend lines "$indent\}"
  return $lines
}

# Setup and hold values of a model, by input pin, clock pin, arc type and input edge
proc scalar_constraints {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set found [dict create]
  set pin ""
  set related ""
  set type ""
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      if {![regexp {^\s*values\("([-0-9.]+)"\);$} [lindex $lines [incr number]] -> value]} {
        fail "$path: no value in the ${edge}_constraint of $pin to $related"
      }
      dict set found [list $pin $related $type $edge] $value
    }
  }
  return $found
}

lassign $argv model timing side library output
set data_models [lrange $argv 5 end]
if {![llength $data_models] || $side ni {max min}} {
  fail "usage: views_tables.tcl MODEL TIMING max|min LIBRARY OUTPUT DATA_MODEL..."
}

# Constraints at each slew on the data inputs, from models named *_data_SLEW.lib
set constraints [dict create]
foreach data_model $data_models {
  if {![regexp {_data_([0-9.]+)\.lib$} $data_model -> transition]} {
    fail "$data_model is not named for its slew"
  }
  dict set constraints $transition [scalar_constraints $data_model]
}
set data_slews [lsort -real [dict keys $constraints]]

# Measurements
# Output rows hold one arrival and slew at one load and one slew at the clock
# pin (0 for an ideal edge), latency rows the mean shift of a clock edge at
# the registers for one slew at the clock pin.
set outputs [dict create]
set shifts [dict create]
set channel [open $timing]
foreach line [split [read -nonewline $channel] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    output {
      if {[llength $fields] != 10} {
        fail "$timing: cannot read '$line'"
      }
      lassign $fields - port clock_pin clock_edge edge row_side load transition delay slew
      if {$row_side eq $side} {
        dict set outputs [list $port $clock_pin $clock_edge $edge] $load $transition [list $delay $slew]
      }
    }
    latency {
      if {[llength $fields] != 8} {
        fail "$timing: cannot read '$line'"
      }
      lassign $fields - clock_pin clock_edge transition mean
      dict set shifts [list $clock_pin $clock_edge] $transition $mean
    }
    default {
      fail "$timing: cannot read '$line'"
    }
  }
}
close $channel
if {![dict size $outputs] || ![dict size $shifts]} {
  fail "$timing has no $side output delays or no clock latencies"
}

# Axes
# The loads come from the rows of an ideal clock edge, the slews from the
# latency rows. The rows at each slew share one load, which ties the two
# axes together.
set any_output [lindex [dict keys $outputs] 0]
set loads [lsort -real [dict keys [dict get $outputs $any_output]]]
set slews [lsort -real [dict keys [dict get $shifts [lindex [dict keys $shifts] 0]]]]
set slew_loads {}
dict for {key by_load} $outputs {
  dict for {load by_transition} $by_load {
    if {[llength [dict keys $by_transition]] > 1} {
      lappend slew_loads $load
    }
  }
}
set slew_loads [lsort -unique $slew_loads]
if {[llength $slew_loads] != 1} {
  fail "$timing: the rows at each clock slew are at loads [join $slew_loads {, }], one load expected"
}
set slew_load [lindex $slew_loads 0]

proc output_point {key load transition} {
  if {![dict exists $::outputs $key $load $transition]} {
    fail "no $::side delay at $load fF and $transition ps for [join $key { }]"
  }
  return [dict get $::outputs $key $load $transition]
}

proc shift {clock_pin clock_edge transition} {
  if {![dict exists $::shifts [list $clock_pin $clock_edge] $transition]} {
    fail "no latency shift of $clock_pin $clock_edge at $transition ps"
  }
  return [dict get $::shifts [list $clock_pin $clock_edge] $transition]
}

# Rewrite of the model, line by line
# write_timing_model writes one attribute or group header a line, and
# views_forward.tcl keeps that form.
set channel [open $model]
set lines [split [read -nonewline $channel] \n]
close $channel

set result {}
set pin ""
set direction ""
set pin_capacitance 0
set related ""
set type ""
set used [dict create]
set templates 0
set replaced 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]

  if {$number == 0} {
    if {![regsub {^library \(\S+\)} $line "library ($library)" line]} {
      fail "$model does not begin with a library group"
    }
    lappend result $line
    continue
  }

  # Templates of the new tables, ahead of the first template
  if {[regexp {^(\s*)lu_table_template\(} $line -> indent] && !$templates} {
    set templates 1
    foreach {name variables axes} [list \
        delay_slew_load {input_net_transition total_output_net_capacitance} [list $slews $loads] \
        slew_load {total_output_net_capacitance} [list $loads] \
        delay_slew {input_net_transition} [list $slews] \
        constraint_slews {constrained_pin_transition related_pin_transition} [list $data_slews $slews]] {
      lappend result "${indent}lu_table_template(bme_$name) \{"
      set index 0
      foreach variable $variables axis $axes {
        incr index
        lappend result "$indent  variable_$index : $variable;"
      }
      set index 0
      foreach axis $axes {
        lappend result "$indent  index_[incr index](\"[number_list $axis]\");"
      }
      lappend result "$indent\}"
    }
  }

  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set direction ""
    set pin_capacitance 0
  } elseif {[regexp {^\s*direction : (\w+);$} $line -> value] && $pin ne ""} {
    set direction $value
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);$} $line -> value] && $pin ne ""} {
    set pin_capacitance $value
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> value]} {
    set related $value
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> value]} {
    set type $value
  }

  if {![regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{$} \
          $line -> indent kind template]} {
    lappend result $line
    continue
  }

  # Skip the old table
  while {[incr number] < [llength $lines] && [lindex $lines $number] ne "$indent\}"} {}
  if {$number >= [llength $lines]} {
    fail "$kind of $pin is not closed"
  }
  set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
  incr replaced

  switch -- $direction,$type {
    output,rising_edge - output,falling_edge - output,combinational {
      # Clock to output, a forwarded clock's arc following its clock's edge
      set clock_edge [dict get {rising_edge rise falling_edge fall combinational {}} $type]
      if {$clock_edge eq ""} {
        set clock_edge $edge
      }
      set key [list $pin $related $clock_edge $edge]
      dict set used $key 1
      set index [lmap load $loads {expr {$pin_capacitance + $load}}]
      if {[string match cell_* $kind]} {
        set at_load [lindex [output_point $key $slew_load 0] 0]
        set values {}
        foreach transition $slews {
          set offset [expr {[lindex [output_point $key $slew_load $transition] 0] - $at_load}]
          lappend values [lmap load $loads {expr {[lindex [output_point $key $load 0] 0] + $offset}}]
        }
        lappend result {*}[table $indent $kind bme_delay_slew_load [list $slews $index] $values]
      } else {
        set values [list [lmap load $loads {lindex [output_point $key $load 0] 1}]]
        lappend result {*}[table $indent $kind bme_slew_load [list $index] $values]
      }
    }
    input,setup_rising - input,setup_falling - input,hold_rising - input,hold_falling {
      # Setup and hold at each data slew, moved by the clock's latency shift
      set clock_edge [expr {[string match *rising $type] ? "rise" : "fall"}]
      set sign [expr {[string match setup* $type] ? -1 : 1}]
      set values {}
      foreach data_slew $data_slews {
        set key [list $pin $related $type $edge]
        if {![dict exists $constraints $data_slew $key]} {
          fail "the model at $data_slew ps on the data inputs has no $kind of the $type arc of $pin"
        }
        set value [dict get $constraints $data_slew $key]
        lappend values [lmap transition $slews {expr {$value + $sign * [shift $related $clock_edge $transition]}}]
      }
      lappend result {*}[table $indent $kind bme_constraint_slews [list $data_slews $slews] $values]
    }
    input,min_clock_tree_path - input,max_clock_tree_path {
      # Insertion delay of the clock at this pin
      if {![regexp {values\("([-0-9.]+)"\)} [lindex $lines [expr {$number - 1}]] -> value]} {
        fail "the $kind of the $type of $pin is not a scalar"
      }
      set values [list [lmap transition $slews {expr {$value + [shift $pin $edge $transition]}}]]
      lappend result {*}[table $indent $kind bme_delay_slew [list $slews] $values]
    }
    default {
      fail "no rule for $kind of a $type arc from '$related' on the $direction pin $pin"
    }
  }
}

if {!$templates} {
  fail "$model has no table template to put the new ones beside"
}

# Every measured output must have had its arc.
dict for {key by_load} $outputs {
  if {![dict exists $used $key]} {
    fail "$model has no arc for the measured path [join $key { }]"
  }
}

set channel [open $output w]
puts $channel [join $result \n]
close $channel
puts "views_tables: $replaced $side tables from $timing in $output"
