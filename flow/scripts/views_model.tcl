# Liberty model of bme at one corner and the layout's clock-to-output delays, run from the project root

foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_DIR VIEWS_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_model: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_DIR)/bme_$corner.spef

# Libraries of this corner alone
# With several corners loaded, write_timing_model gives every corner the
# slow clock-to-output, so each corner gets a session of its own.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Constraints
if {$::env(VIEWS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(VIEWS_CLOCKS) ne "ideal"} {
  error "views_model: VIEWS_CLOCKS must be propagated or ideal"
}
read_sdc $::env(VIEWS_DIR)/bme_views.sdc

# Parasitics, extracted or estimated, from the corner's SPEF alone
read_spef $spef

# Model before any timing update
# An update here would reduce the output nets with the SDC's port loads on
# them. write_timing_model sets the loads aside but keeps those reduced nets,
# so every clock-to-output arc would count its load twice. The model as
# written still needs its forwarded clock mended, by views_forward.tcl, so it
# goes to the work folder first.
set model $::env(VIEWS_DIR)/work/bme_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name bme_$corner -cell_name bme $model
puts "views_model: wrote $model"

report_worst_slack -max
report_worst_slack -min

# Clock-to-output delays through the layout's own wires
# write_timing_model gives each output one table, the latest path with no
# load plus its driver's own load table, and a top reads that table for hold
# too. We time the latest and the earliest arrival at every output at each
# point of the kit's load axis instead, for the late and the early model. The
# clocks start ideal at their pins, and derates are off, as in the model.
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  error "views_model: the session's units are not ps and fF"
}
unset_timing_derate
set outputs [get_ports -filter "direction == output"]
foreach clock [all_clocks] {
  unset_output_delay -clock $clock $outputs
}
set clocks [lmap clock [all_clocks] {
  if {![llength [get_property $clock sources]]} continue
  set clock
}]
foreach clock $clocks {
  set_output_delay 0 -clock $clock -add_delay $outputs
}

# Each clock alone
# The SDC bounds the paths between the two clocks by set_max_delay
# -ignore_clock_latency, which would give the same launch a second arrival
# without its clock latency.
set groups {}
foreach clock $clocks {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# Arrivals at every output, latest and earliest, one row each
proc output_delays {table clocks outputs load transition} {
  set count 0
  foreach clock $clocks {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach clock_edge {rise fall} {
      set edge_time [$clock time $clock_edge]
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${clock_edge}_from $clock -${edge}_to $outputs -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [$end pin]]
            set delay [expr {([$end data_arrival_time] - $edge_time) * 1e12}]
            set slew [get_property [get_ports $port] slew_${side}_$edge]
            puts $table [join [list output $port $clock_pin $clock_edge $edge $side $load $transition \
                                 [format %.5f $delay] [format %.5f $slew]] \t]
            incr count
          }
        }
      }
    }
  }
  return $count
}

# Latest arrival of each clock edge at every register clock pin, in ps
proc register_latencies {clocks} {
  sta::find_timing
  set found {}
  foreach clock $clocks {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach rf {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $rf max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_clock mark]} {
            error "views_model: cannot read the path tag '[$path tag]' at [get_full_name $pin]"
          }
          if {$path_clock eq $name} {
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            dict set found [list $name $clock_edge [get_full_name $pin]] \
              [expr {([$path arrival] - [$clock time $clock_edge]) * 1e12}]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

set table_file $::env(VIEWS_DIR)/work/bme_${corner}_timing.tsv
set table [open $table_file w]

# Each point of the kit's load axis, clocks ideal
# The output nets keep the load that they were first reduced with, so the
# SPEF is read again after each load.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
foreach load $loads {
  set_load $load $outputs
  read_spef $spef
  puts "views_model: [output_delays $table $clocks $outputs $load 0] clock-to-output delays at $load fF"
}

# Each point of the kit's slew axis at the clock pins
# The model is timed from an ideal edge at its clock pins, but a top's driver
# gives the edge a slew, which slows the first buffer of each tree. Every arc
# of a clock therefore gets a table over the slew at its pin. The outputs are
# timed again at one load, and the registers give the shift of the clock's
# latency, which moves the setup and hold arcs. Its spread over the registers
# is kept, because the arcs take one shift for all of them.
set clock_names [lmap clock $clocks {get_full_name [lindex [get_property $clock sources] 0]}]
set clock_ports [get_ports $clock_names]
set slew_load 5.76
set_load $slew_load $outputs
read_spef $spef
set ideal [register_latencies $clocks]
set slews {5 10 20 40 80 160 320}
foreach transition $slews {
  set_input_transition $transition $clock_ports
  set count [output_delays $table $clocks $outputs $slew_load $transition]
  set shifts {}
  dict for {key latency} [register_latencies $clocks] {
    dict lappend shifts [lrange $key 0 1] [expr {$latency - [dict get $ideal $key]}]
  }
  dict for {key values} $shifts {
    lassign $key name clock_edge
    set clock_pin [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $table [join [list latency $clock_pin $clock_edge $transition [format %.5f $mean] \
                         [format %.5f [tcl::mathfunc::min {*}$values]] [format %.5f [tcl::mathfunc::max {*}$values]] \
                         [llength $values]] \t]
    puts "views_model: $name $clock_edge at $transition ps: latency shift [format %.2f $mean] ps\
      ([format %.2f [tcl::mathfunc::min {*}$values]] to [format %.2f [tcl::mathfunc::max {*}$values]]) at [llength $values] registers"
  }
  puts "views_model: $count clock-to-output delays at $transition ps on the clock pins"
}
close $table
puts "views_model: wrote $table_file"

# Setup and hold at each slew on the data inputs
# A data input's slew moves its arrival at the first gates, and with it every
# setup and hold arc of that input. write_timing_model gives each arc from an
# ideal edge, so it writes a model for each point of the slew axis, clocks
# ideal, from which views_tables.tcl takes the constraints.
set_input_transition 0 $clock_ports
set data_inputs [get_ports [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_names} continue
  get_full_name $port
}]]
foreach transition $slews {
  set_input_transition $transition $data_inputs
  set data_model $::env(VIEWS_DIR)/work/bme_${corner}_data_$transition.lib
  write_timing_model -library_name bme_$corner -cell_name bme $data_model
  puts "views_model: wrote $data_model"
}
