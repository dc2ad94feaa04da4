# Clock tree stage, after the tree: scan chains by clock leaf, the
# constraints again for the port budgets, then repair and legalization

source [file dirname [info script]]/scan_order.tcl

# Port budgets count from the register whose clock arrival is nearest the
# mean, which the constraints pick from the built tree, so the wires are
# estimated before they are read. Shift mode's scenes only come with them,
# and get their wires from the second estimate.
estimate_parasitics -placement
source [file dirname [info script]]/timing_modes.tcl
estimate_parasitics -placement
source [file dirname [info script]]/tck_tree.tcl
estimate_parasitics -placement

source [file dirname [info script]]/report_cts.tcl
report_tree before_repair

source $::env(SAQ_REPAIR_SETTINGS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree after_repair
report_tck_parts "after repair"
