# Setup and hold at each corner from the final SPEF

# The stock report reads the SPEF once. We read it again for each corner,
# because fast-corner hold is otherwise judged on the wrong parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
sta::redirect_file_begin $report
report_wns
report_tns
report_worst_slack -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "final_timing: wrote $report"
