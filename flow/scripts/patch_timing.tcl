# Setup and hold of the patch's own paths on the patched database, one corner
# a session, with the flow's parasitics of that database and the functional
# mode's constraints. The paths are those into and out of each used spare.

foreach name {PATCH_ODB PATCH_SPEF PATCH_LIBS PATCH_CORNER PATCH_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "patch_timing: $name is not set"
    exit 1
  }
}
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATCH_ODB)
read_spef $::env(PATCH_SPEF)
set clock_tree_built 1
read_sdc constraints/bme_func.sdc
set_propagated_clock [all_clocks]

set rows [open $::env(PATCH_DIR)/used_spares.tsv]
gets $rows
set pins {}
while {[gets $rows line] >= 0} {
  set name [lindex [split $line \t] 0]
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {SE SI CLK}} {
      lappend pins $pin
    }
  }
}
close $rows

set corner $::env(PATCH_CORNER)
foreach kind {max min} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $kind -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [$path_end pin]]
    }
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  puts [format "patch_timing: %s %s, worst of the patch's paths %+.2f ps at %s" $corner $check $worst $end]
  report_checks -through $pins -path_delay $kind -format full_clock_expanded -digits 2
}
