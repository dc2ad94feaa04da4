# Clock tree reports: latency, skew and slack, at both corners

proc report_tree {tag} {
  set reports $::env(REPORTS_DIR)
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene > $reports/cts_${tag}_latency_$scene.rpt
    report_clock_skew -setup -scenes $scene > $reports/cts_${tag}_skew_setup_$scene.rpt
    report_clock_skew -hold -scenes $scene > $reports/cts_${tag}_skew_hold_$scene.rpt
  }
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -scenes slow -fields {fanout net} > $reports/cts_${tag}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -scenes fast -fields {fanout net} > $reports/cts_${tag}_hold_paths.rpt
  report_worst_slack -max > $reports/cts_${tag}_setup.rpt
  report_worst_slack -min > $reports/cts_${tag}_hold.rpt
  report_tns -max > $reports/cts_${tag}_tns.rpt
  report_tns -min > $reports/cts_${tag}_tns_hold.rpt
  report_design_area > $reports/cts_${tag}_area.rpt
}
