# Net walks shared by the scan scripts

# Buffers, inverters and delay cells
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc inverting {inst} {
  return [regexp {^(CK)?INV} [[$inst getMaster] getName]]
}

# Input port and inversions behind a net
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      incr inversions [inverting $inst]
      set net [$input getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Scan inputs and output ports ahead of a net
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list si $iterm $inversions]
        }
      } elseif {[single_input $inst] ne "" && [output_net $inst] ne "NULL"} {
        lappend queue [list [output_net $inst] [expr {$inversions + [inverting $inst]}]]
      }
    }
  }
  return $found
}

# Points and distances
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {block port} {
  return [center [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]]
}

proc hop {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
