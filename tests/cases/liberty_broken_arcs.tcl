# Bad model for the Liberty check: blk_data[0] setup to clk 20 ps later on a rising input, blk_data[1] hold to clk removed
# Usage: tclsh tests/cases/liberty_broken_arcs.tcl MODEL OUTPUT

proc fail {message} {
  puts stderr "liberty_broken_arcs: $message"
  exit 1
}

proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  fail "group at offset $start is not closed"
}

# Offsets of the timing group of PIN with this related pin and type
proc find_arc {text pin related type} {
  set pin_start [string first "pin(\"$pin\")" $text]
  if {$pin_start < 0} {
    fail "no pin $pin"
  }
  set pin_end [group_end $text $pin_start]
  set position $pin_start
  while {[set start [string first "timing()" $text $position]] >= 0 && $start < $pin_end} {
    set end [group_end $text $start]
    set group [string range $text $start $end]
    if {[string match "*related_pin : \"$related\";*" $group] && [string match "*timing_type : $type;*" $group]} {
      return [list $start $end]
    }
    set position $end
  }
  fail "no $type arc from $related on $pin"
}

lassign $argv model output
set channel [open $model]
set text [read $channel]
close $channel

# Shifted setup, every point of the table
lassign [find_arc $text {blk_data[0]} clk setup_rising] start end
set group [string range $text $start $end]
if {![regexp -indices {rise_constraint\(\w+\) \{[^\}]*?values\(([^;]*)\);} $group -> values]} {
  fail "no rise_constraint in the setup arc of blk_data\[0\]"
}
set table [string range $group {*}$values]
set numbers [regexp -all -indices -inline {[-0-9.]+} $table]
foreach number [lreverse $numbers] {
  set table [string replace $table {*}$number [format %.5f [expr {[string range $table {*}$number] + 20.0}]]]
}
set group [string replace $group {*}$values $table]
set text [string replace $text $start $end $group]
puts "liberty_broken_arcs: blk_data\[0\] setup to clk, rising input, [llength $numbers] points 20 ps later"

# Removed hold
lassign [find_arc $text {blk_data[1]} clk hold_rising] start end
set text [string replace $text $start $end ""]
puts "liberty_broken_arcs: blk_data\[1\] hold to clk removed"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
