# Routing and finishing stage settings

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
