# ============================================================================
# final_timing.tcl : routed slack and clock figures at each corner
# ============================================================================

# The stock final report reads the extracted parasitics once for all
# corners, which left hold at the fast corner a few ps off. Each corner
# reads them again here, as sign-off does.
set spef   $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_final_timing.rpt

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

file delete $report
foreach corner $::env(CORNERS) {
  set out [open $report a]
  puts $out "corner $corner"
  close $out
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
