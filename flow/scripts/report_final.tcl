# Final timing by corner

# Read the extracted wires into each corner, since the stock report reads
# them into one
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report

# Report the worst setup and hold ends and the clock tree of each corner
foreach corner $::env(CORNERS) {
  puts "final: corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -sort_by_slack >> $report
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -sort_by_slack >> $report
  report_clock_skew -setup -corner $corner >> $report
  report_clock_skew -hold -corner $corner >> $report
  report_clock_latency -corner $corner >> $report
}
report_tns -max >> $report
report_tns -min >> $report

# Report the worst paths in full, the limits and the power
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_power -corner slow >> $report
report_design_area >> $report
puts "final: wrote $report"
