# Router markers left after detailed routing, cleared by rerouting their nets
# Sourced after detailed_route (POST_DETAIL_ROUTE_TCL). Each round reads the
# last marker report, takes the wires off every net that a marker names, and
# runs the detailed router again, which routes those nets afresh around the
# wires that stay. A marker that names no net is reported and left.

set block [ord::get_db_block]
set rounds 3

proc bme_markers {report} {
  # Returns {markers nets unnamed}, or fails on a line it does not know
  set markers 0
  set nets {}
  set unnamed 0
  if {![file exists $report]} {
    error "route_eco: no marker report $report"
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
      error "route_eco: unknown line in $report: $line"
    }
  }
  close $channel
  if {$markers && !$named} {
    incr unnamed
  }
  return [list $markers $nets $unnamed]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [bme_markers $report] markers names unnamed
  puts "route_eco: $markers markers in [file tail $report], [llength $names] nets named, $unnamed markers with no net"
  if {!$markers || ![llength $names]} {
    break
  }
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name in the database"
    }
    if {[$net isSpecial]} {
      puts "route_eco: $name is a supply net, left as it is"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    puts "route_eco: round $round reroutes $name"
  }
  if {!$cleared} {
    break
  }
  set report $::env(REPORTS_DIR)/5_route_drc_eco$round.rpt
  detailed_route -output_drc $report -droute_end_iter 8 -verbose 1
}
lassign [bme_markers $report] markers names unnamed
puts "route_eco: $markers markers left after detailed routing ([file tail $report])"
