# One mode's constraints of bme as read on the final layout, written back flat, run from the project root

foreach name {VIEWS_MODE VIEWS_LIBS VIEWS_ODB VIEWS_DIR VIEWS_CLOCKS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_mode: $name is not set"
  }
}
set mode $::env(VIEWS_MODE)
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Parasitics before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the wires must be known by then.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

if {$::env(VIEWS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(VIEWS_CLOCKS) ne "ideal"} {
  error "views_mode: VIEWS_CLOCKS must be propagated or ideal"
}
read_sdc constraints/bme_$mode.sdc

write_sdc -no_timestamp $::env(VIEWS_DIR)/bme_$mode.sdc
puts "views_mode: wrote $::env(VIEWS_DIR)/bme_$mode.sdc"
