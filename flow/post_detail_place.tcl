# Placement stage, after detailed placement: timing and area reports, then the
# early static drop, which needs every cell on its row

set flow_dir [file dirname [info script]]
source $flow_dir/report_place.tcl
source $flow_dir/../scripts/ir_early.tcl
source $flow_dir/check_place.tcl
