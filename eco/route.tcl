# ECO step 2: incremental global route of the nets whose pins changed, then
# detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 0_start.sdc
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set step [file rootname $::env(ECO_OUTPUT)]

# The old wires of a touched net no longer fit its pins, so they go, and the
# incremental route gives the net new guides.
set touched [touched_nets $block $::env(ECO_REFERENCE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set destroyed 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

set unguided 0
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
    utl::warn ECO 601 "Net [$net getName] has no route guides."
  }
}
if {$unguided > 0} {
  utl::error ECO 602 "$unguided touched nets have no route guides."
}

set arguments [list -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if {[file size $::env(REPORTS_DIR)/${step}_drc.rpt] > 0} {
  utl::error ECO 604 "The router left violations, see ${step}_drc.rpt."
}
check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log
if {![design_is_routed]} {
  utl::error ECO 603 "The design has unrouted nets."
}

set report [open $::eco_results/$step.rpt w]
puts $report "Nets rerouted: [llength $touched], $destroyed of them with wires that were removed"
close $report

write_lists $block $step
write_db $::eco_results/$::env(ECO_OUTPUT)
