# Routing and finishing stage settings

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Threshold swaps after routing (power_recovery.tcl) keep this much setup
# slack on the routed wires: the part's sign-off target (+90 and +38 ps) with
# room for the 10 to 20 ps by which sign-off's extraction reads differently.
export SAQ_RECOVERY_SETUP_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),60,120)

# clock routing layers, never M7
export SAQ_CLOCK_TREE_LAYERS = M4-M6
export SAQ_CLOCK_LEAF_LAYERS = M2-M6

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
