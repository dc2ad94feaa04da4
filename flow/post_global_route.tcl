# Routing stage, after global routing: overflow and timing on the routes

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -scenes slow -fields {fanout net} > $reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -scenes fast -fields {fanout net} > $reports/grt_hold_paths.rpt
report_worst_slack -max > $reports/grt_setup.rpt
report_worst_slack -min > $reports/grt_hold.rpt
report_design_area > $reports/grt_area.rpt
