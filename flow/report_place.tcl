# Timing and area of the placed design, at the slow corner

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -scenes slow -fields {fanout net} > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 1000 -format end -scenes slow > $reports/place_ends.rpt
report_wns -max > $reports/place_wns.rpt
report_tns -max > $reports/place_tns.rpt
report_design_area > $reports/place_area.rpt
check_setup -verbose > $reports/place_check_setup.rpt
