# Metal-only patch on the base database
# Run by flow/flow.mk in the patch variant. The spares of used_spares.tsv are
# reconnected as connections.tsv gives, the pins of ties_released.tsv let go
# of their nets, and every net whose pins changed is routed again by
# incremental global and detailed route. No cell is added, removed, moved or
# resized. Writes 6_1_fill.odb only when the router leaves no marker and no
# signal net is open.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc

source [file join [file dirname [info script]] route_checks.tcl]
set block [ord::get_db_block]
set patch_dir $::env(BME_PATCH_DIR)

proc bme_rows {path} {
  set channel [open $path]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $channel
  return $rows
}

proc bme_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Routed length: the distance between each pair of points along a path
proc bme_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  expr {$length / double([[$net getBlock] getDefUnits])}
}

# The spares' tie nets, and perhaps others, are dont_touch. Such a net is
# opened for the one change and then marked again.
proc bme_disconnect {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc bme_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Spares only
set used [dict create]
foreach row [bme_rows $patch_dir/used_spares.tsv] {
  lassign $row name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_c* $name]} {
    error "patch_apply: $name is not a spare of the base database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "patch_apply: $name is a [[$inst getMaster] getName], not a $master"
  }
  dict set used $name 1

  # A used spare is a function cell from here on, so it loses the spares'
  # dont_touch, without which odb would refuse to reconnect it.
  $inst setDoNotTouch 0
}

# The global router watches the netlist from here on.
bme_reroute_begin
set touched [dict create]
set length_before 0.0

# Released pins of cells that are not spares, such as the tie on a port
set released 0
foreach row [bme_rows $patch_dir/ties_released.tsv] {
  lassign $row name pin net_name
  if {[dict exists $used $name]} {
    continue
  }
  set iterm [$block findITerm $name/$pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[bme_net $block $net_name] getName]} {
    error "patch_apply: $name/$pin is not on $net_name"
  }
  if {![dict exists $touched $net_name]} {
    set length_before [expr {$length_before + [bme_wire_length [$iterm getNet]]}]
  }
  dict set touched [[$iterm getNet] getName] 1
  bme_disconnect $iterm

  # The released tie keeps an output net of its own, with no load, so that it
  # stays in the netlist: a cell on no net at all counts as removed.
  incr released
  set stub [odb::dbNet_create $block patch_released_tie_$released]
  $iterm connect $stub
  puts "patch_apply: $name/$pin let go of $net_name and drives [$stub getName], which has no load"
}

# New connections
set created 0
set connected 0
foreach row [bme_rows $patch_dir/connections.tsv] {
  lassign $row name pin net_name
  if {![dict exists $used $name]} {
    error "patch_apply: $name is not in used_spares.tsv"
  }
  set iterm [$block findITerm $name/$pin]
  if {$iterm eq "NULL"} {
    error "patch_apply: no pin $name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $touched [$old getName]]} {
      set length_before [expr {$length_before + [bme_wire_length $old]}]
    }
    dict set touched [$old getName] 1
    bme_disconnect $iterm
  }
  set net [bme_net $block $net_name]
  if {$net eq "NULL"} {
    if {![string match patch_* $net_name]} {
      error "patch_apply: no net $net_name in the base database"
    }
    set net [odb::dbNet_create $block $net_name]
    incr created
  } elseif {![dict exists $touched [$net getName]]} {
    set length_before [expr {$length_before + [bme_wire_length $net]}]
  }
  bme_connect $iterm $net
  dict set touched [$net getName] 1
  incr connected
}
puts "patch_apply: [dict size $used] spares used, $connected pins connected, $created new nets"

# Reroute and write
set out $::env(RESULTS_DIR)/6_1_fill.odb
set rerouted [bme_reroute_nets_end $block [dict keys $touched] $::env(REPORTS_DIR)/5_5_patch_drc.rpt patch_apply $out]

# Rerouted nets and their wire
set report [open $patch_dir/nets_rerouted.tsv w]
puts $report "net\tpins\twire_um\tnew"
set length_after 0.0
set longest_new 0.0
set longest_name ""
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length [bme_wire_length $net]
  set length_after [expr {$length_after + $length}]
  set new [string match patch_* $name]
  if {$new && $length > $longest_new} {
    set longest_new $length
    set longest_name $name
  }
  puts $report "$name\t[expr {[$net getITermCount] + [$net getBTermCount]}]\t[format %.2f $length]\t[expr {$new ? "yes" : "no"}]"
}
close $report
puts "patch_apply: $rerouted nets rerouted, wire [format %.1f $length_before] um before and [format %.1f $length_after] um after, [format %+.1f [expr {$length_after - $length_before}]] um"
puts "patch_apply: longest new net $longest_name, [format %.1f $longest_new] um"
