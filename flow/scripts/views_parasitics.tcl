# Parasitics of a placed bme estimated from placement and written as SPEF, run from the project root

foreach name {VIEWS_LIBS VIEWS_ODB VIEWS_DIR VIEWS_CLOCKS VIEWS_SPEF_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_parasitics: $name is not set"
  }
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The clocks must be known, because clock nets take the kit's clock wire RC.
if {$::env(VIEWS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(VIEWS_CLOCKS) ne "ideal"} {
  error "views_parasitics: VIEWS_CLOCKS must be propagated or ideal"
}
read_sdc $::env(VIEWS_DIR)/bme_views.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF_OUT)
puts "views_parasitics: wrote $::env(VIEWS_SPEF_OUT)"
