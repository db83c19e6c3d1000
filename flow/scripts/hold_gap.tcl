# Worst hold slack of every endpoint at the fast corner, by estimate or by extraction

set side $::env(HOLD_GAP_SIDE)
set odb $::env(HOLD_GAP_ODB)
set out $::env(HOLD_GAP_OUT)
if {$side ni {placement global_route extracted}} {
  error "hold_gap: HOLD_GAP_SIDE must be placement, global_route or extracted, not $side"
}

proc read_spef_as_signoff {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Estimate sides, as the flow times them
# The libraries are the flow's slow and fast corners. The constraints are the
# SDC that the tree stage wrote, which both repairs timed against: read afresh,
# the flow SDC would pick its port reference register on this later netlist,
# and in a trial that moved core input slack by 4.5 ps. Global route must come
# after the SDC, since it puts only the nets it knows as clocks on the clock
# layers.
if {$side ne "extracted"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  read_sdc $::env(HOLD_GAP_FLOW_SDC)
  set_propagated_clock [all_clocks]

  if {$side eq "placement"} {
    estimate_parasitics -placement
  } else {
    # Global route leaves a net with detailed wires alone, so it must run on
    # the database of the global route stage. That database keeps the access
    # points of the stage's own pin access, which the repair's new cells lack,
    # as they did when the stage estimated.
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        error "hold_gap: $odb is detail routed, use the global route stage's database"
      }
    }
    source $::env(FASTROUTE_TCL)
    if {![llength [$block getAccessPoints]]} {
      pin_access
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  set scene_args {-scenes fast}
}

# Extracted side, as sign-off times it
# Libraries, SPEF and analysis settings come from sign-off's own FF script.
# The SPEF is read again after the SDC because the port loads set there do
# not reach the reduced nets of the first read.
if {$side eq "extracted"} {
  set script [open $::env(HOLD_GAP_SIGNOFF_STA)]
  set text [read $script]
  close $script
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} {
    error "hold_gap: no library list in $::env(HOLD_GAP_SIGNOFF_STA)"
  }
  if {![regexp -line {^set ::so::spef "(.*)"$} $text -> spef] || $spef eq ""} {
    error "hold_gap: no SPEF in $::env(HOLD_GAP_SIGNOFF_STA)"
  }
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  read_spef_as_signoff $spef

  set ::clock_tree_built 1
  source $::env(HOLD_GAP_SIGNOFF_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef_as_signoff $spef
  set scene_args {}
}

# Worst hold path of each endpoint
set worst [dict create]
foreach end [find_timing_paths -path_delay min {*}$scene_args -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set slack [expr {[$end slack] * 1e12}]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
  dict set worst $name [list $slack $pin [get_property $end startpoint] [$end check_role]]
}

# Endpoint classes
# A scan shift link is an SI pin fed by a register, the previous flop of its
# chain. Input ports are split into core, ring and scan ports.
proc on_macro {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc endpoint_class {pin start} {
  if {[$pin is_top_level_port]} {
    return other
  }
  set terminal [get_property $pin lib_pin_name]
  if {[$start is_top_level_port]} {
    set port [get_full_name $start]
    if {[string match ring_* $port]} {
      return ring_input
    }
    if {[string match scan_* $port]} {
      return other
    }
    return core_input
  }
  if {$terminal eq "SI" && ![on_macro $start]} {
    return scan_shift
  }
  if {[on_macro $pin]} {
    return sram_input
  }
  if {$terminal eq "D"} {
    return register
  }
  return other
}

set file [open $out.tmp w]
puts $file "pin\tclass\tslack\tstartpoint\trole"
dict for {name entry} $worst {
  lassign $entry slack pin start role
  puts $file [join [list $name [endpoint_class $pin $start] [format %.3f $slack] [get_full_name $start] $role] \t]
}
close $file

# Full paths of the endpoints named in HOLD_GAP_PATHS
if {[info exists ::env(HOLD_GAP_PATHS)] && $::env(HOLD_GAP_PATHS) ne ""} {
  set paths [file rootname $out]_paths.rpt
  sta::redirect_file_begin $paths
  foreach name $::env(HOLD_GAP_PATHS) {
    report_checks -path_delay min {*}$scene_args -to [sta::get_port_pin_error pin $name] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
  sta::redirect_file_end
}

file rename -force $out.tmp $out
puts "hold_gap: $side, [dict size $worst] hold endpoints, worst [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, wrote $out"
