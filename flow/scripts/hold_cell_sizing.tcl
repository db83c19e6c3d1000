# Hold cell sizing at global route, a trial hook not part of make signoff
# (run hold_cell_sizing, runs/hold_cell_sizing.rst). Used as
# PRE_GLOBAL_ROUTE_TCL in place of global_route_margin.tcl.
#
# The hold repair puts a HB4xp67 wherever it adds delay, also where a few ps
# would do. After the stage's repair by class, each HB4xp67 named hold* takes
# the smallest of HB1xp67, HB2xp67 and HB3xp67 that keeps the hold slack at
# its output at least its class's margin (the shift margin where every load
# is an SI pin, the register margin otherwise) and the setup slack there not
# negative. The smaller cells stand in the same place, within the old outline.
# The global route is then updated for the changed pins, the parasitics
# estimated again, and the hold passes by class run once more for what the
# new loads moved.
source [file join [file dirname [info script]] global_route_margin.tcl]

proc bme_size_hold_cells {stage} {
  set prefix BME_[string toupper $stage]
  set reg $::env(${prefix}_HOLD_MARGIN)
  set shift $::env(${prefix}_SHIFT_HOLD_MARGIN)
  set smaller {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  set cells [get_cells -quiet hold*]
  set t0 [clock seconds]
  array set count {}
  foreach c $cells {
    set inst [get_full_name $c]
    set master [get_property $c ref_name]
    if {![string match HB4xp67* $master]} {
      incr count($master)
      continue
    }
    set out [get_pins $inst/Y]
    set margin $reg
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"]
    set all_si [expr {[llength $loads] > 0}]
    foreach l $loads {
      if {![string match */SI [get_full_name $l]]} {
        set all_si 0
      }
    }
    if {$all_si} {
      set margin $shift
    }
    set orig [lindex [get_lib_cells */$master] 0]
    set done 0
    foreach m $smaller {
      replace_cell $c [lindex [get_lib_cells */$m] 0]
      if {[get_property $out slack_min] >= $margin && [get_property $out slack_max] >= 0} {
        incr count($m)
        set done 1
        break
      }
    }
    if {!$done} {
      replace_cell $c $orig
      incr count($master)
    }
  }
  puts "hold cell sizing ($stage): [llength $cells] hold cells, [expr {[clock seconds] - $t0}] s"
  foreach k [lsort [array names count]] {
    puts "hold cell sizing ($stage): $k $count($k)"
  }
}

proc bme_hold_passes {stage} {
  set prefix BME_[string toupper $stage]
  set delay_cells [get_lib_cells $::env(BME_HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set classes [bme_hold_classes]
  set margins [dict create \
    register $::env(${prefix}_HOLD_MARGIN) \
    input $::env(${prefix}_INPUT_HOLD_MARGIN) \
    shift $::env(${prefix}_SHIFT_HOLD_MARGIN)]
  foreach margin [lsort -real -decreasing -unique [dict values $margins]] {
    set excluded {}
    dict for {class margin_of_class} $margins {
      if {$margin_of_class < $margin && $class ne "register"} {
        set_false_path -hold {*}[dict get $classes $class]
        lappend excluded $class
      }
    }
    puts "hold repair after sizing ($stage): margin $margin ps, classes below it set aside: [join $excluded {, }]"
    log_cmd repair_timing -hold -setup_margin 0 -hold_margin $margin -verbose
    foreach class $excluded {
      unset_path_exceptions -hold {*}[dict get $classes $class]
    }
  }
  set_dont_use $delay_cells
}

proc ::repair_timing_helper {args} {
  bme_repair_timing grt
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_design_area
  global_route -start_incremental
  bme_size_hold_cells grt
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 3
  bme_hold_passes grt
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_design_area
  puts "hold cell sizing (grt): [llength [get_cells -quiet hold*]] hold cells after the repair"
}
