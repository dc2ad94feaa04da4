# Placement stage, after global placement: guides released, scan stitched, revision pairs
# The guides go first, so the gates and buffers of the stitch are not fenced.

set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/revision_pairs.tcl
