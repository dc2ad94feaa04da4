# Routing and finishing stage settings

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Threshold swaps after routing (power_recovery.tcl) keep this much setup
# slack on the routed wires: the part's sign-off target (+90 and +38 ps) with
# room for the 10 to 20 ps by which sign-off's extraction reads differently.
export SAQ_RECOVERY_SETUP_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),60,120)

# Hold ECO at the routed record inputs (hold_eco.tcl), in the 4K144 part
# only: input ends under -12.5 ps in the padded scan scenes get a buffer
# where setup at SS keeps 55 ps, since a BUFx2 costs about 15 ps there and
# the part's target is +38 ps.
export SAQ_HOLD_ECO_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),-12.5,)
export SAQ_HOLD_ECO_SETUP = 55
export SAQ_HOLD_ECO_CELL = BUFx2_ASAP7_75t_L

# clock routing layers, never M7
export SAQ_CLOCK_TREE_LAYERS = M4-M6
export SAQ_CLOCK_LEAF_LAYERS = M2-M6

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
