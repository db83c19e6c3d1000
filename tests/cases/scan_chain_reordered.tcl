# Chain 3 with its first two flops swapped, for the scan chain comparison's failure test
# Only scan inputs move, so the chain keeps its length and inversion and
# passes the trace's own rules. Only the comparison with the base finds it.

source flow/scripts/scan_nets.tcl
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# First three flops of chain 3
set net [[$block findBTerm {scan_in[3]}] getNet]
set flops {}
for {set index 0} {$index < 3} {incr index} {
  set load [lsearch -inline -index 0 [scan_loads $net] si]
  if {$load eq ""} {
    error "bad input: chain 3 ends after $index flops"
  }
  set flop [[lindex $load 1] getInst]
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}
lassign $flops first second third
set head [[$first findITerm SI] getNet]
set after_first [[$second findITerm SI] getNet]
set after_second [[$third findITerm SI] getNet]

# Scan in, second, first, third
foreach {flop net} [list $second $head $first $after_second $third $after_first] {
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
  puts "bad input: SI of [$flop getName] on [$net getName]"
}
write_db $::env(BAD_ODB)
