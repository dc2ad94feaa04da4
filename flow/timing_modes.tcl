# Timing modes of the repair steps, once the trees stand
# The flow's own constraints time the functional and BIST paths. Shift and
# capture join them, so that hold is also met where tck drives every tree,
# both while the chains shift and at the capture pulse. Naming the first mode
# drops what was read before, so the flow's constraints are read again here.

# A session reads them once; a later step finds them in place.
if {[info exists ::saq_timing_modes]} {
  set_mode flow
  return
}
set ::saq_timing_modes 1

set_mode flow
set ::clock_tree_built 1
source $::env(SAQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# Input hold in the scan modes gets more here than sign-off asks
# (constraints/ports.sdc), by the part's pad (cts.mk).
set ::saq_input_hold_pad $::env(SAQ_INPUT_HOLD_PAD)
foreach {mode sdc} [list shift $::env(SAQ_SHIFT_SDC) capture $::env(SAQ_CAPTURE_SDC)] {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner pattern} {slow *_SS_* fast *_FF_*} {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [lmap lib [get_libs $pattern] {get_name $lib}] fakeram_256x128]
  }
}
unset ::saq_input_hold_pad
set_mode flow
