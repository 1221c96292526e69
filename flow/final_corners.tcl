# Timing of the final layout at each corner, on its extracted parasitics

# The final report reads its parasitics once, for the first corner. Each corner gets them here
# again, so fast-corner hold is timed on them too.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Port skew at the slow corner, as sign-off holds it (5% of the period)
source [file join [file dirname [info script]] port_clocks.tcl]
lassign [::port_skew] mean latest earliest
puts $report [format "port registers against the mean clock arrival %.1f ps (slow): latest %+.1f ps, earliest %+.1f ps" \
  $mean $latest $earliest]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_hold_slow.rpt
