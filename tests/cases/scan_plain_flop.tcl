# A DFFHQx4 added to the synthesized netlist, for the scan swap's failure test
# The swap has no twin with a Q output for it, so it must stop.

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_L] scan_test_plain_flop]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]

source flow/scripts/scan_swap.tcl
