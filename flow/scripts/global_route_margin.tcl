# Timing repair at global route with hold margins by class
# The stock stage calls repair_timing_helper once after its own repair_design,
# so our repair takes its place.
source [file join [file dirname [info script]] hold_repair.tcl]
proc ::repair_timing_helper {args} {
  bme_repair_timing grt
}
