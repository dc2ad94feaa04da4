# Floorplan stage, first hook: scan swap and the revision cells

set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl
source $flow_dir/revision_cells.tcl
