# Routing stage, before global routing: the stage reads only the flow's
# constraints, so shift mode joins them again for the repair on the routes
source [file dirname [info script]]/timing_modes.tcl
