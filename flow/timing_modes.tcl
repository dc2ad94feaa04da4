# Timing modes of the repair steps, once the trees stand
# The flow's own constraints time the functional and BIST paths, and shift
# mode joins them so that hold is also met where tck drives every tree and
# the chains shift. Naming the first mode drops what was read before, so the
# flow's constraints are read again here.

set_mode flow
set ::clock_tree_built 1
source $::env(SAQ_FLOW_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SAQ_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach {scene pattern} {shift_slow *_SS_* shift_fast *_FF_*} {
  define_scene $scene -mode shift -liberty [concat [lmap lib [get_libs $pattern] {get_name $lib}] fakeram_256x128]
}
set_mode flow
