# Floorplan stage, after the stock repair: pins, region guides and spares

set flow_dir [file dirname [info script]]
source $flow_dir/pins.tcl
source $flow_dir/regions.tcl
source $flow_dir/spares.tcl
