# Setup and hold at each corner, and the worst paths, for one stage

proc write_timing_summary { stage } {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  puts $report [format "%-6s %10s %12s %10s %12s %8s" corner setup_wns setup_tns hold_wns hold_tns ends]
  foreach corner $::env(CORNERS) {
    set setup_ends [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]]
    set hold_ends [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max 0]]
    puts $report [format "%-6s %10.1f %12.1f %10.1f %12.1f %4d/%-4d" $corner \
      [expr {min(0.0, [worst_slack -max -corner $corner])}] [total_negative_slack -max -corner $corner] \
      [expr {min(0.0, [worst_slack -min -corner $corner])}] [total_negative_slack -min -corner $corner] \
      $setup_ends $hold_ends]
  }
  close $report

  set paths $::env(REPORTS_DIR)/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner [lindex $::env(CORNERS) 0] > $paths
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner [lindex $::env(CORNERS) end] >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}
