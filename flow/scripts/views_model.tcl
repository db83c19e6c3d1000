# Liberty model and SPEF of bme at one corner, run from the project root

foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_DIR VIEWS_CLOCKS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_model: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]

# Libraries of this corner alone
# With several corners loaded, write_timing_model gives every corner the
# slow clock-to-output, so each corner gets a session of its own.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Constraints
if {$::env(VIEWS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(VIEWS_CLOCKS) ne "ideal"} {
  error "views_model: VIEWS_CLOCKS must be propagated or ideal"
}
read_sdc $::env(VIEWS_DIR)/bme_views.sdc

# Parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
# Without one, a placed database is estimated, and the estimate is written
# out as that corner's SPEF and read back, so that the model and its SPEF
# agree.
set corner_spef $::env(VIEWS_DIR)/bme_$corner.spef
if {$spef ne ""} {
  file copy -force $spef $corner_spef
  puts "views_model: parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $corner_spef
  puts "views_model: parasitics estimated from placement"
}
read_spef $corner_spef

report_worst_slack -max
report_worst_slack -min

# The model as written still needs its forwarded clock mended, by
# views_forward.tcl, so it goes to the work folder first.
set model $::env(VIEWS_DIR)/work/bme_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name bme_$corner -cell_name bme $model
puts "views_model: wrote $model"
