# Routing stage, before global routing: the stage reads only the flow's
# constraints, so shift and capture join them again for the repair on the
# routes
# The constraints pick the register whose clock arrival is nearest the mean
# as the reference of the port budgets, so the wires are estimated first.
estimate_parasitics -placement
source [file dirname [info script]]/timing_modes.tcl

# settings of the repair that the stage runs next
source $::env(SAQ_REPAIR_SETTINGS)
