# ECO step 3: timing of the new paths on the final wires, with the flow's constraints

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# Endpoints that the change reaches: the band registers' D and SE pins
set ends {}
foreach inst [$block getInsts] {
  if {[regexp {^u_decision\.band_(above|below)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach pin {D SE} {
      lappend ends [sta::db_to_sta_pin [$inst findITerm $pin]]
    }
  }
}
if {[llength $ends] != 32} {
  utl::error ECO 801 "found [llength $ends] band register D and SE pins, expected 32"
}

set report $::env(RESULTS_DIR)/3_timing.rpt
set stream [open $report w]
puts $stream [format "worst setup slack, both corners: %.1f ps" [worst_slack -max]]
puts $stream [format "worst hold slack, both corners: %.1f ps" [worst_slack -min]]
close $stream
report_checks -path_delay max -corner slow -to $ends -format end -group_path_count 32 >> $report
report_checks -path_delay max -corner slow -through [get_nets eco_target_zero] -group_path_count 1 >> $report
report_checks -path_delay min -corner fast -to $ends -format end -group_path_count 32 >> $report
report_checks -path_delay min -corner fast -through [get_nets eco_target_zero] -group_path_count 1 >> $report

# Slew and load limits of the layout, new nets included
report_check_types -max_slew -max_capacitance -violators >> $report
utl::info ECO 802 "Timing of the new paths in $report."
