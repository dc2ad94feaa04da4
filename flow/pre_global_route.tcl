# Routing stage, before global routing: the stage reads only the flow's
# constraints, so shift and capture join them again for the repair on the
# routes
# The constraints pick the register whose clock arrival is nearest the mean
# as the reference of the port budgets, so the wires are estimated first.
estimate_parasitics -placement
source [file dirname [info script]]/timing_modes.tcl

# settings of the repair that the stage runs next
source $::env(SAQ_REPAIR_SETTINGS)

# Clock nets stay off M7, which the top keeps for its buses: upper levels
# on M4 to M6, leaves, which end on register and SRAM clock pins, below M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(SAQ_CLOCK_TREE_LAYERS)
set ::saq_clock_leaf_nets [lsort -unique [lmap pin [all_registers -clock_pins] {
  get_full_name [get_nets -of_objects $pin]
}]]
source $::env(SAQ_CLOCK_LAYERS)
