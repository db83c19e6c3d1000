# Clock tree balance, scan restitch and timing repair after clock_tree_synthesis

# Constraints with the built tree
# SDC_FILE is gone by this step, so the flow SDC comes in under its own name.
# Port budgets then refer to the registers' mean arrival.
set ::clock_tree_built 1
source $::env(BME_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [info script]] clock_report.tcl]

# Timing repair
# The copies of each clock gate share its enable, so the enable nets need
# buffering before timing repair.
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] hold_repair.tcl]
bme_repair_timing tree
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
