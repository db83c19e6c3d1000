# Trial hook, not part of make signoff: at global route, repair_design by wire
# length instead of the slew margin (run grt_trials, runs/release_11c.rst).
# Used as PRE_GLOBAL_ROUTE_TCL with SLEW_MARGIN empty and BME_TRIAL_MAX_WIRE
# in um; it keeps the stage's own hold repair by class.
source [file join [file dirname [info script]] global_route_margin.tcl]
proc ::repair_design_helper {} {
  puts "trial: repair_design -max_wire_length $::env(BME_TRIAL_MAX_WIRE)"
  log_cmd repair_design -verbose -max_wire_length $::env(BME_TRIAL_MAX_WIRE)
}
