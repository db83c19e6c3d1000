# SRAM columns of bme, flush with the north core edge

source $::env(BME_PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_top [lindex $bme_plan(core) 3]

# Column members, north to south
set members {
  H0  {u_hash_r0_b0 u_hash_r0_b1}
  H1  {u_hash_r1_b0 u_hash_r1_b1}
  P0e {u_pix_r0_even}
  P0o {u_pix_r0_odd}
  P1e {u_pix_r1_even}
  P1o {u_pix_r1_odd}
}

set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}

# Each wrapper holds exactly one SRAM, named u_macro below it.
proc find_sram {srams wrapper} {
  set found {}
  foreach inst $srams {
    if {[string match "*${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] SRAMs match the wrapper $wrapper"
  }
  return [lindex $found 0]
}

# Stacked SRAMs stand one halo apart. Abutted, the router could not reach the
# lowest read-data pin of the upper SRAM, whose M4 pin lies 0.048 um above its
# bottom edge, without breaking M4 spacing to the lower SRAM's obstruction.
set placed 0
dict for {column wrappers} $members {
  lassign [dict get $bme_plan(columns) $column] x orient
  set y [expr {$core_top + $bme_plan(halo)}]
  foreach wrapper $wrappers {
    set inst [find_sram $srams $wrapper]
    set y [expr {$y - $bme_plan(halo) - double([[$inst getMaster] getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] placed_x placed_y
    puts [format "macros: %-4s %-40s %s at (%.3f, %.3f)" $column [$inst getName] [$inst getOrient] \
      [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
    incr placed
  }
}

if {$placed != [llength $srams]} {
  error "macros: placed $placed of [llength $srams] SRAMs"
}
