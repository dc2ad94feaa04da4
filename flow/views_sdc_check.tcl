# The integration SDCs, each read onto the final netlist in a mode of its own
# and without the sign-off helper
suppress_msg 1212
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design guillemot_saq

foreach file $::env(SDC_FILES) {
  set mode [lindex [split [file rootname [file tail $file]] _] end]
  read_sdc -mode $mode $file
  set_mode $mode
  puts "SDC $mode [llength [all_clocks]] clocks"
  report_clock_properties
}
