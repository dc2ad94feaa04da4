# Floorplan stage, after the stock repair: pins, then region guides

set flow_dir [file dirname [info script]]
source $flow_dir/pins.tcl
source $flow_dir/regions.tcl
