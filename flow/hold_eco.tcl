# Routing stage, last step in the 4K144 part: hold ECO at the record's inputs
# In that part rec_ready paths into the record's output stage are tight for
# setup at SS and for hold at FF in the scan scenes. Route-stage repair pads
# them and then takes the padding back wholesale when one end loses setup,
# and sign-off read a rec_ready end 2.6 ps short of hold at FF in shift and
# capture. Here each end still under SAQ_HOLD_ECO_MARGIN in the scan scenes
# from an input port gets a buffer ahead of its D pin where its own setup
# slack is above SAQ_HOLD_ECO_SETUP, then the new cells are placed and their
# nets routed again. The scan scenes' inputs carry the part's 15 ps pad, so -12 ps there
# is about +3 ps on sign-off's constraints.

set block [ord::get_db_block]
set hold_margin $::env(SAQ_HOLD_ECO_MARGIN)
set setup_guard $::env(SAQ_HOLD_ECO_SETUP)
set cell $::env(SAQ_HOLD_ECO_CELL)

# The ends are judged on extracted wires, which read the record's input ends
# closer to sign-off than the routing estimate does.
source [file dirname [info script]]/timing_modes.tcl
source $::env(SAQ_EXTRACTION)

# Setup slack of an end, the worst over every scene; the functional scenes
# give it, since tck's period is 10 ns.
proc setup_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 20 -endpoint_path_count 20] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# input ends under the margin in the scan scenes at FF
set ends [dict create]
foreach path [find_timing_paths -path_delay min -scenes {shift_fast capture_fast} -from [all_inputs] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
    dict set ends $name $slack
  }
}
set chosen {}
dict for {name slack} $ends {
  set setup [setup_slack [get_pins $name]]
  if {![string match */D $name] || $setup eq "" || $setup < $setup_guard} {
    utl::info FLW 9902 [format "Hold ECO: %s at %.1f ps left as it is, setup slack %s ps." $name $slack $setup]
    continue
  }
  lappend chosen $name
}
utl::info FLW 9901 "Hold ECO: [dict size $ends] scan-scene ends under $hold_margin ps at FF, [llength $chosen] to buffer."

# New cells are placed with every other cell locked, so no routed cell
# moves, and only the nets whose pins changed are routed again.
if {[llength $chosen] > 0} {
  global_route -start_incremental
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $chosen {
    set load [sta::sta_to_db_pin [get_pins $name]]
    lappend touched [$load getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_eco -net_name hold_eco_net
    lappend touched [$load getNet]
    utl::info FLW 9903 "Hold ECO: $name buffered by [[[[$load getNet] getFirstOutput] getInst] getName]."
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set_mode flow
