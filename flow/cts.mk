# Clock tree stage settings
# The tree is built by the stock step with these hooks, and timing repair runs
# in the post hook once the constraints have been read again.

# The SRAM clock gates stay on the register tree with their SRAMs behind
# them, so the tree balances each SRAM clock pin against the flops. Held off
# the tree and joined again afterwards, the SRAMs were clocked 314 ps after
# the flops.
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SAQ_FLOW_SDC = $(SDC_FILE)
export CTS_ARGS = -max_skew 30
export HOLD_SLACK_MARGIN = 15
# Repair aims past zero setup slack, since estimates from the extraction rules
# leave the routed design close to what repair saw.
export SETUP_SLACK_MARGIN = 80
export SAQ_SHIFT_SDC = $(PROJECT)/constraints/shift.sdc
