# Hold buffers of a routed bme by the path they sit on, with count and area

proc bme_open {path} {
  if {![file exists $path]} {
    error "hold_buffer_classes: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Databases
# BME_HOLD_ODB is counted. A hold buffer that BME_HOLD_CTS_ODB (the database
# after the tree's repair) already holds counts as the tree's, any other as
# global route's. BME_HOLD_TSV, if set, gets one row a buffer.
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set odb_path [expr {[info exists ::env(BME_HOLD_ODB)] ? $::env(BME_HOLD_ODB) : "$results/6_final.odb"}]
set cts_path [expr {[info exists ::env(BME_HOLD_CTS_ODB)] ? $::env(BME_HOLD_CTS_ODB) : "$results/4_cts.odb"}]

# Hold buffers of the tree stage
set cts_db [bme_open $cts_path]
set cts_names [dict create]
foreach inst [[[$cts_db getChip] getBlock] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set cts_names [$inst getName] 1
  }
}
odb::dbDatabase_destroy $cts_db

set db [bme_open $odb_path]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc bme_kind {master} {
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return register
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^fakeram} $name]} {
    return sram
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return logic
}

# Fan-in of a net
# Each net gets the set of its start points: input ports by bus name, and
# "register" or "sram" for a storage output. The walk passes through every
# combinational cell and is memoized, since cones share most of their nets.
set fanin [dict create]

proc bme_port_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return "port:$base"
}

proc bme_fanin {net} {
  global fanin
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set key [$current getId]
    if {[dict exists $fanin $key]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set sources {}
    set pending {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [bme_port_group [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [bme_kind [$inst getMaster]]
      if {$kind in {register sram gate}} {
        lappend sources $kind
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set input_net [$input getNet]
        if {$input_net eq "NULL" || [$input_net isSpecial]} {
          continue
        }
        set input_key [$input_net getId]
        if {[dict exists $fanin $input_key]} {
          lappend sources {*}[dict get $fanin $input_key]
        } else {
          lappend pending $input_net
        }
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    dict set fanin $key [lsort -unique $sources]
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $fanin [$net getId]]
}

# Loads behind a buffer chain
# Returns the pins past the last buffer, each as KIND/PIN, and "port:NAME"
# for an output port.
proc bme_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [bme_port_group [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [bme_kind [$inst getMaster]]
      if {$kind eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lappend sinks "$kind/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $sinks]
}

# End points of a net
# The same walk forward, through every combinational cell, to register,
# SRAM and clock-gate pins and output ports.
set fanout [dict create]

proc bme_fanout {net} {
  global fanout
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set key [$current getId]
    if {[dict exists $fanout $key]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set ends {}
    set pending {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [bme_port_group [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [bme_kind [$inst getMaster]]
      if {$kind in {register sram gate}} {
        lappend ends "$kind/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        set output_key [$output_net getId]
        if {[dict exists $fanout $output_key]} {
          lappend ends {*}[dict get $fanout $output_key]
        } else {
          lappend pending $output_net
        }
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    # SRAM data pins are kept apart by name only up to the bus
    set ends [lsort -unique [lmap end $ends {regsub {\[[0-9]+\]$} $end {}}]]
    dict set fanout $key $ends
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $fanout [$net getId]]
}

set ring_ports {port:ring_data_in port:ring_valid_in port:rst_ring_n}
set clock_ports {port:clk port:ring_clk_in}

proc bme_class {sources sinks ends} {
  global ring_ports clock_ports
  if {"register/SI" in $sinks} {
    return "scan shift link"
  }
  if {"port:scan_en" in $sources || "register/SE" in $ends || "gate/SE" in $ends} {
    return "scan_en"
  }
  set ports {}
  foreach source $sources {
    if {[string match port:* $source] && $source ni $clock_ports} {
      lappend ports $source
    }
  }
  if {[llength $ports]} {
    foreach port $ports {
      if {$port ni $ring_ports} {
        return "core inputs"
      }
    }
    return "ring inputs"
  }
  set storage 1
  foreach end $ends {
    if {![regexp {^(register/D|sram/|gate/ENA)} $end]} {
      set storage 0
    }
  }
  if {$storage && [llength $ends] && [llength $sources]} {
    return "register to register"
  }
  return "other"
}

set classes {"scan shift link" "core inputs" "ring inputs" "scan_en" "register to register" "other"}
set stages {cts grt}
set table [dict create]
foreach class $classes {
  foreach stage $stages {
    dict set table $class $stage count 0
    dict set table $class $stage area 0.0
  }
}
set ports_seen [dict create]
set rows {}
set strung 0
set masters [dict create]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL" || $output_net eq "" || $output_net eq "NULL"} {
    error "hold_buffer_classes: $name is not connected"
  }
  set input_driver [$input_net getFirstOutput]
  if {$input_driver ne "NULL" && [string match hold* [[$input_driver getInst] getName]]} {
    incr strung
  }
  set sources [bme_fanin $input_net]
  set sinks [bme_sinks $output_net]
  set ends [bme_fanout $output_net]
  set class [bme_class $sources $sinks $ends]
  set stage [expr {[dict exists $cts_names $name] ? "cts" : "grt"}]
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict with table $class $stage {
    incr count
    set area [expr {$area + $cell_area}]
  }
  if {$class in {"core inputs" "ring inputs"}} {
    foreach source $sources {
      if {[string match port:* $source]} {
        dict incr ports_seen "$stage $source"
      }
    }
  }
  lappend rows [list $name $stage $class [$master getName] [join $sources ,] [join $sinks ,] [join $ends ,]]
}

# Report
set total_count 0
puts [format "%-22s %8s %10s %8s %10s" class "cts" "cts um2" "grt" "grt um2"]
foreach class $classes {
  set line [format "%-22s" $class]
  foreach stage $stages {
    set count [dict get $table $class $stage count]
    incr total_count $count
    append line [format " %8d %10.2f" $count [dict get $table $class $stage area]]
  }
  puts $line
}
set line [format "%-22s" total]
foreach stage $stages {
  set count 0
  set area 0.0
  foreach class $classes {
    incr count [dict get $table $class $stage count]
    set area [expr {$area + [dict get $table $class $stage area]}]
  }
  append line [format " %8d %10.2f" $count $area]
}
puts $line
foreach key [lsort [dict keys $ports_seen]] {
  puts "hold_buffer_classes: input-port fan-in, $key: [dict get $ports_seen $key] buffers"
}

dict for {master count} $masters {
  puts "hold_buffer_classes: $count of $master"
}
puts "hold_buffer_classes: $strung driven by another hold buffer"

if {[info exists ::env(BME_HOLD_TSV)]} {
  set channel [open $::env(BME_HOLD_TSV) w]
  puts $channel [join {buffer stage class master sources sinks ends} "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}
puts "hold_buffer_classes: $total_count hold buffers in [file tail $odb_path]"
