# Forwarded ring clock in a model from write_timing_model: one combinational arc from ring_clk_in to ring_clk_out
# Usage: tclsh flow/scripts/views_forward.tcl MODEL OUTPUT

proc fail {message} {
  puts stderr "views_forward: $message"
  exit 1
}

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    fail "no group opens after offset $start"
  }
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  fail "group at offset $start is not closed"
}

lassign $argv model output
if {$output eq ""} {
  fail "usage: views_forward.tcl MODEL OUTPUT"
}
set channel [open $model]
set text [read $channel]
close $channel

set source ring_clk_in
set forwarded ring_clk_out

# Edge arcs of the forwarded clock
# The clock reaches its output port as data, so the model has a rising_edge
# and a falling_edge arc from the source pin. Each is right only for the
# output edge that follows its clock edge, and the other table holds the
# distance to the wrong edge. The chip's timer must also pass the clock on to
# the next copy in the stack, which it does only through a combinational arc.
set pin_start [string first "pin(\"$forwarded\")" $text]
if {$pin_start < 0} {
  fail "$model has no pin $forwarded"
}
set pin_end [group_end $text $pin_start]
set tables [dict create]
set first ""
set last ""
set position $pin_start
while {[set start [string first "timing()" $text $position]] >= 0 && $start < $pin_end} {
  set end [group_end $text $start]
  set group [string range $text $start $end]
  if {![regexp {related_pin : "([^"]+)"} $group -> related] || ![regexp {timing_type : (\w+)} $group -> type]} {
    fail "cannot read the timing group at offset $start"
  }
  if {$related ne $source || $type ni {rising_edge falling_edge}} {
    fail "unexpected $type arc from $related on $forwarded"
  }
  set wanted [expr {$type eq "rising_edge" ? {cell_rise rise_transition} : {cell_fall fall_transition}}]
  foreach table $wanted {
    set table_start [string first "$table\(" $group]
    if {$table_start < 0} {
      fail "no $table in the $type arc of $forwarded"
    }
    set line_start [expr {[string last \n $group $table_start] + 1}]
    dict set tables $table [string range $group $line_start [group_end $group $table_start]]
  }
  if {$first eq ""} {
    set first [expr {[string last \n $text $start] + 1}]
  }
  set last $end
  set position [expr {$end + 1}]
}
if {[dict size $tables] != 4} {
  fail "$forwarded has [dict size $tables] of the 4 tables expected from its two edge arcs"
}

# One combinational arc in their place
set indent [string repeat " " 6]
set arc [list "${indent}timing() \{" \
  "$indent  related_pin : \"$source\";" \
  "$indent  timing_sense : positive_unate;" \
  "$indent  timing_type : combinational;"]
foreach table {cell_rise rise_transition cell_fall fall_transition} {
  lappend arc [dict get $tables $table]
}
lappend arc "$indent\}"
set text [string replace $text $first $last [join $arc \n]]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "views_forward: $forwarded follows $source by one combinational arc in $output"
