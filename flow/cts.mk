# Clock tree stage settings
# The tree is built by the stock step with these hooks, and timing repair runs
# in the post hook once the constraints have been read again.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SAQ_FLOW_SDC = $(SDC_FILE)
export CTS_ARGS = -max_skew 30
export HOLD_SLACK_MARGIN = 15
export SAQ_SHIFT_SDC = $(PROJECT)/constraints/shift.sdc
