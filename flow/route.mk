# Routing and finishing stage settings

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# clock routing layers, never M7
export SAQ_CLOCK_TREE_LAYERS = M4-M6
export SAQ_CLOCK_LEAF_LAYERS = M2-M6

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
