# Chain 3 with one scan input moved a flop back, for the scan checks' failure test

source flow/scripts/scan_nets.tcl
read_db $::env(STITCHED_ODB)
set block [ord::get_db_block]

# First 100 flops of chain 3
set net [[$block findBTerm {scan_in[3]}] getNet]
set qn_nets {}
for {set index 0} {$index < 100} {incr index} {
  set load [lsearch -inline -index 0 [scan_loads $net] si]
  set flop [[lindex $load 1] getInst]
  set net [[$flop findITerm QN] getNet]
  lappend qn_nets $net
}

# The 100th SI takes the 98th QN, so the 99th flop drops out of the chain
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [lindex $qn_nets end-2]
puts "broken chain: SI of [$flop getName] moved to [[lindex $qn_nets end-2] getName]"
write_db $::env(BROKEN_ODB)

source flow/scripts/scan_trace.tcl
