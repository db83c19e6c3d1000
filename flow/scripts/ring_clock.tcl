# Ring clock pin buffer, fixed at the ring_clk_in pin after the taps

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster $::env(BME_TRUNK_BUFFER)]
if {$master eq "NULL"} {
  error "ring clock: no cell $::env(BME_TRUNK_BUFFER)"
}

# Pin and loads
set pin [$block findBTerm ring_clk_in]
set pin_net [$pin getNet]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set loads [$pin_net getITerms]
set outputs [lmap bterm [$pin_net getBTerms] {expr {$bterm eq $pin ? [continue] : $bterm}}]
if {![llength $loads]} {
  error "ring clock: ring_clk_in drives nothing"
}

# Site
# The buffer's input goes right above the pin, in the lowest row within 5 um
# of the core's south edge that has a free site within 5 um of the pin's x.
# Taps, end caps and SRAMs are fixed by now, and every other cell is still to
# be placed.
set input_box [[$master findMTerm A] getBBox]
set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set width [$master getWidth]
set reach [expr {5 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box xMax] > $pin_x - $reach - $width && [$box xMin] < $pin_x + $reach + $width} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set highest [expr {[[$block getCoreArea] yMin] + $reach}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  expr {[[$row getBBox] yMin] > $highest ? [continue] : [list [[$row getBBox] yMin] $row]}
}]]
set found ""
foreach item $rows {
  set row [lindex $item 1]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set target [expr {$pin_x - $input_offset}]
  set first [expr {[$row_box xMin] + round(double($target - [$row_box xMin]) / $site) * $site}]
  set steps [expr {$reach / $site}]
  for {set step 0} {$step <= $steps && $found eq ""} {incr step} {
    foreach x [lsort -unique [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]]] {
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x && $x0 < $x + $width && $y1 > [$row_box yMin] && $y0 < [$row_box yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        set found [list $row $x]
        break
      }
    }
  }
  if {$found ne ""} {
    break
  }
}
if {$found eq ""} {
  error "ring clock: no free site within 5 um of the ring_clk_in pin"
}
lassign $found row x

# Buffer and nets
# FIRM (FIXED in DEF) keeps placement, legalization, remove_buffers and the
# tree builder off it, because clock_tree_synthesis otherwise moves the driver
# of its root net to the middle of the sinks. It is not marked don't-touch,
# because global_connect skips such a cell and its supplies would stay open.
set buffer [odb::dbInst_create $block $master ring_clk_root]
if {$buffer eq "NULL"} {
  error "ring clock: cannot create ring_clk_root"
}
$buffer setOrient [$row getOrient]
$buffer setLocation $x [[$row getBBox] yMin]
$buffer setPlacementStatus FIRM
set root_net [odb::dbNet_create $block ring_clk_root_out]
$root_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
foreach bterm $outputs {
  $bterm disconnect
  $bterm connect $root_net
}
[$buffer findITerm A] connect $pin_net
[$buffer findITerm Y] connect $root_net

lassign [[$buffer findITerm A] getAvgXY] ok input_x input_y
puts [format "ring clock: ring_clk_root (%s) at (%.3f, %.3f) in %s, input %.3f um from the pin in x and %.3f um in y, %d loads" \
  [$master getName] [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}] [$row getName] \
  [expr {abs($input_x - $pin_x) / double($dbu)}] [expr {abs($input_y - $pin_y) / double($dbu)}] \
  [expr {[llength $loads] + [llength $outputs]}]]
