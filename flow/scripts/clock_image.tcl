# Cell boxes and the clock nets by tree level, for clock_image.py

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set block [ord::get_db_block]
set channel [open $::env(OBJECTS_DIR)/bme_clock_boxes.tsv w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc bme_pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bme_clock_output {inst} {
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach pin {Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock roles, from the names that cts.tcl and the tree builder give
proc bme_role {inst} {
  set name [$inst getName]
  foreach {pattern role} {clk_trunk_* trunk clk_node_* node clk_delay_* delay clk_group_* group
                          clk_leaf_* leaf ring_clk_root ring ring_leaf_* ring clkbuf_* ring} {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  return ""
}

# Tree walk
# Each net goes out as its style, its level below the pin, the driver's point
# and every load's point. The walk goes on through buffers and clock gates, and
# every other load is a sink.
set sinks [dict create]
foreach {pin domain} {clk clk ring_clk_in ring} {
  set bterm [$block findBTerm $pin]
  set queue [list [list [$bterm getNet] [bme_pin_point $bterm] pin 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net origin driver_role level
    set points {}
    set children {}
    set child_roles {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      lassign [$load getAvgXY] found x y
      lappend points $x $y
      set output [bme_clock_output $inst]
      if {$output eq "NULL"} {
        dict set sinks [$inst getName] 1
        continue
      }
      lassign [$output getAvgXY] found x y
      lappend children [list [$output getNet] [list $x $y] [bme_role $inst] [expr {$level + 1}]]
      lappend child_roles [bme_role $inst]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend points {*}[bme_pin_point $bterm]
      }
    }
    if {$domain eq "ring"} {
      set style ring
    } elseif {$driver_role in {pin trunk}} {
      set style trunk
    } elseif {$driver_role eq "node"} {
      set style [expr {"node" in $child_roles ? "tree" : "tap"}]
    } elseif {$driver_role eq "delay"} {
      set style tap
    } elseif {$driver_role in {gate group}} {
      set style gate
    } else {
      set style leaf
    }
    if {[llength $points]} {
      puts $channel "net $style $level $origin $points"
    }
    lappend queue {*}$children
  }
}

# Boxes
# Every cell goes out with its unit (the first level of its name) and its
# role: a clock role, register for a clock sink, or logic.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit]} {
    set unit other
  }
  set role [bme_role $inst]
  if {[$master isBlock]} {
    set role sram
  } elseif {$role eq ""} {
    set role [expr {[dict exists $sinks $name] ? "register" : "logic"}]
  }
  set box [$inst getBBox]
  puts $channel "cell $unit $role [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
puts "clock_image: wrote $::env(OBJECTS_DIR)/bme_clock_boxes.tsv"
