# Latest arrival of scan_en at a scan-enable pin (scan flops and clock gates)
# after its port, at one corner of the routed layout, in the flow's own
# constraints, where scan_en is free. SETTLE_DB, SETTLE_SPEF, LIB_FILES,
# SETTLE_CORNER.

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SETTLE_DB)
read_spef $::env(SETTLE_SPEF)
set clock_tree_built 1
set saq_mode flow
source constraints/flow.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set port [get_ports scan_en]
set start [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
set pins [get_pins -hierarchical */SE]
set latest -1
set count 0
foreach pin $pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} continue
  incr count
  set arrival [expr {max($rise, $fall) - $start}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "FAIL scan-en-settle: no scan-enable pin with an arrival from scan_en"
  exit 1
}
puts [format "scan_en settles %.1f ps after its port at %s, at %s, over %d scan-enable pins of %d" \
  $latest $::env(SETTLE_CORNER) $latest_pin $count [llength $pins]]
