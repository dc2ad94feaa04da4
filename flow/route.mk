# Routing and finishing stage settings

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Threshold swaps after routing (power_recovery.tcl) keep this much setup
# slack on the extracted wires: the 4K144 part's sign-off target of +38 ps
# with 4 ps to spare, and the 4K120 part's +90 ps with 30 ps to spare. Setup
# ends up to 10 ps over the margin lose nothing.
export SAQ_RECOVERY_SETUP_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),42,120)
export SAQ_RECOVERY_WATCH = 10
export SAQ_MBIST_SDC = $(PROJECT)/constraints/mbist.sdc

# Clock skew ECO after detailed routing (skew_eco.tcl): tck's spread in the
# capture scenes is brought toward 22.5 ps, under the scan modes' 25 ps, by
# BUFx2 cells ahead of early leaves and one size up or down for tree
# buffers, at most 60 changes. The registers that a change moves keep 5 ps
# of hold and the part's setup target with 10 ps to spare, or lose nothing.
export SAQ_SKEW_ECO_TARGET = 22.5
export SAQ_SKEW_ECO_CHANGES = 40
export SAQ_SKEW_ECO_PASSES = 4
# A change moves eight leaves at most: a BUFx16f over 41 leaves, moved by
# legalization, made them 10 ps later once routed in a trial.
export SAQ_SKEW_ECO_LEAVES = 8
export SAQ_SKEW_ECO_HOLD = 5
export SAQ_SKEW_ECO_SETUP = $(if $(filter 4k144,$(SAQ_PART)),48,100)
export SAQ_SKEW_ECO_INSERT_CELLS = BUFx2_ASAP7_75t_SL
# A BUFx2 ahead of a leaf driver delayed 1.34 to 1.42 times as much as one
# in the tck chains, once routed, in trial runs on R26's and R27's trees.
export SAQ_SKEW_ECO_INSERT_SCALE = 1.4
export SAQ_SKEW_ECO_SIZES = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
# The mean clk_core arrival at SS may rise by 1 ps in the 4K120 part, which
# keeps it inside its window. The 4K144 part lies above its window, and its
# mean may rise by 0.3 ps while the spread comes down, but each pass ends
# with it 0.05 ps under where the ECO found it.
export SAQ_SKEW_ECO_MEAN_RISE = $(if $(filter 4k144,$(SAQ_PART)),0.3,1)
export SAQ_SKEW_ECO_MEAN_END = $(if $(filter 4k144,$(SAQ_PART)),-0.05,1)
export SAQ_SKEW_ECO_CORE_MUX = u_clk_core_mux.u_mux
# the RTL's clock gates may change size, and threshold between LVT and SLVT
export SAQ_SKEW_ECO_GATE_SIZES = $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_L ICGx$(size)_ASAP7_75t_SL)

# Hold ECO at the routed record inputs (hold_eco.tcl), in the 4K144 part
# only: input ends under -10 ps in the padded scan scenes get a buffer where
# setup at SS keeps 55 ps. The routing stage read u_record.spare_valid over
# -12.5 ps on a layout where sign-off read it at +0.008 ps unpadded, so the
# margin keeps 5 ps over the pad. The buffer is an SLVT BUFx2: on that
# layout an LVT one cost 20 ps at SS, and sign-off read the record input
# ends with about 5 ps less setup than the routing stage, so an LVT buffer
# took u_record.rec_data[110] to +34.5 ps.
export SAQ_HOLD_ECO_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),-10,)
export SAQ_HOLD_ECO_SETUP = 55
export SAQ_HOLD_ECO_CELL = BUFx2_ASAP7_75t_SL

# clock routing layers, never M7
export SAQ_CLOCK_TREE_LAYERS = M4-M6
export SAQ_CLOCK_LEAF_LAYERS = M2-M6

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
