# Router markers and opens on a routed database

proc bme_markers {report} {
  # Returns {markers nets unnamed}, or fails on a line it does not know
  set markers 0
  set nets {}
  set unnamed 0
  if {![file exists $report]} {
    error "route_checks: no marker report $report"
  }
  set channel [open $report]
  set named 1
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "violation type:*" $line]} {
      if {!$named} {
        incr unnamed
      }
      incr markers
      set named 0
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match net:* $source]} {
          set name [string map {\\ ""} [string range $source 4 end]]
          if {$name ni $nets} {
            lappend nets $name
          }
          set named 1
        }
      }
    } elseif {![string match "bbox =*" $line] && ![string match "cut *" $line]} {
      close $channel
      error "route_checks: unknown line in $report: $line"
    }
  }
  close $channel
  if {$markers && !$named} {
    incr unnamed
  }
  return [list $markers $nets $unnamed]
}

# Opens
# odb::orderWires is the ordering that OpenROAD's extraction runs: it joins
# each net's segments, vias and pin shapes on a common layer into one tree and
# marks every ITerm and BTerm that the tree touches. A signal net is open when
# a terminal is left unmarked or the tree falls into more than one path.
# The command wants a logger that Tcl cannot reach, so it gets none. A
# warning from it then crashes the session, which fails the stage, never
# passes it.
# orderWires rewrites every net's wire in place and drops the router's patches
# (the minimum-area RECTs), so a block that has been through it must never be
# written: the caller writes the routed database first and checks after.
proc bme_opens {block} {
  odb::orderWires NULL $block
  set decoder [odb::dbWireDecoder]
  set checked 0
  set opens {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr checked
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend opens "[$net getName] (no wire)"
      continue
    }
    set reached [dict create]
    set paths 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        incr paths
      } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
        dict set reached i[[$decoder getITerm] getId] 1
      } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
        dict set reached b[[$decoder getBTerm] getId] 1
      }
    }
    set missed {}
    foreach iterm [$net getITerms] {
      if {![dict exists $reached i[$iterm getId]]} {
        lappend missed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {![dict exists $reached b[$bterm getId]]} {
        lappend missed [$bterm getName]
      }
    }
    if {[llength $missed]} {
      lappend opens "[$net getName] (not reached: [join $missed {, }])"
    } elseif {$paths != 1} {
      lappend opens "[$net getName] ($paths separate pieces)"
    }
  }
  return [list $checked $opens]
}

# Reroute after master swaps on a routed database
# bme_reroute_begin goes before the first swap, so that the global router
# marks the nets of each swapped cell. bme_reroute_end takes the wires off
# every signal net on the named instances, gives those nets new guides by
# incremental global route, and routes them among the wires that stay with the
# stock flow's detailed-route arguments. It fails on any router marker or open
# signal net in the whole block.
proc bme_reroute_begin {} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

proc bme_destroy_wires {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# out is the database to write: it is written under a temporary name after
# the detailed route and before the open check, which spoils the block in
# memory, and takes its name only when no marker and no open is left.
proc bme_reroute_end {block names marker_report tag out} {
  set nets {}
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$tag: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  puts "$tag: reroute, [llength $names] cells touched by swaps"
  return [bme_reroute_nets_end $block $nets $marker_report $tag $out]
}

# The same for named nets, such as those of a metal-only patch
proc bme_reroute_nets_end {block names marker_report tag out} {
  set rerouted [dict create]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: no net $name"
    }
    if {[bme_destroy_wires $net]} {
      dict set rerouted $name 1
    }
  }
  puts "$tag: wires taken off [dict size $rerouted] signal nets"
  global_route -end_incremental

  set drt_args {}
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend drt_args -verbose 1

  # The detailed router can stop with DRT-1231 on a pin that it finds no
  # access point for, on a net that the ECO did not touch. The nets of the
  # pins that the message names lose their wires too, and the router runs
  # again, at most three times in all.
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete -force $marker_report
    if {![catch {detailed_route -output_drc $marker_report {*}$drt_args} message]} {
      break
    }
    puts "$tag: detailed route stopped (attempt $attempt of $attempts): $message"
    if {$attempt == $attempts} {
      error "$tag: detailed route failed $attempts times"
    }
    set cleared 0
    foreach token [regexp -all -inline {[^\s(){}]+/[^\s(){}.,]+} $message] {
      set iterm [$block findITerm $token]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[bme_destroy_wires [$iterm getNet]]} {
        incr cleared
        puts "$tag: [[$iterm getNet] getName] on $token rerouted too"
      }
    }
    if {!$cleared} {
      error "$tag: the router's message names no routed pin to clear: $message"
    }
  }

  lassign [bme_markers $marker_report] markers marker_nets unnamed
  puts "$tag: $markers router markers after the reroute ([llength $marker_nets] nets named, $unnamed markers with no net)"
  set unchecked $out.unchecked
  file delete -force $out $unchecked
  write_db $unchecked
  lassign [bme_opens $block] checked opens
  foreach open $opens {
    puts "$tag: open $open"
  }
  puts "$tag: [llength $opens] of $checked signal nets open after the reroute"
  if {$markers || [llength $opens]} {
    file delete -force $unchecked
    error "$tag: $markers router markers and [llength $opens] open nets after the reroute"
  }
  file rename $unchecked $out
  puts "$tag: wrote $out as routed, before the open check"
  return [dict size $rerouted]
}
