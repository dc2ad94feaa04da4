# Placement stage, after global placement: guides released, scan stitched
# The guides go first, so the gates and buffers of the stitch are not fenced.

set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl
source $flow_dir/scan_stitch.tcl
