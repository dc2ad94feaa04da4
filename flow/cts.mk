# Clock tree stage settings
# The tree is built by the stock step with these hooks, and timing repair runs
# in the post hook once the constraints have been read again.

# The SRAM clock gates stay on the register tree with their SRAMs behind
# them, so the tree balances each SRAM clock pin against the flops. Held off
# the tree and joined again afterwards, the SRAMs were clocked 314 ps after
# the flops.
export PRE_CTS_TCL = $(FLOW_DIR)/gate_place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SAQ_FLOW_SDC = $(SDC_FILE)
# The tree builder stops balancing once its skew is inside -max_skew, and the
# gated branches, one cell deeper than the free ones, then came out 11 ps
# late on average (28 ps of skew at 30). Routing adds up to 20 ps more, so
# the tree aims at half the specification's 30 ps.
#
# Left to choose, the builder picked its buffer family from the placement
# (485 LVT buffers of 1,448 in 1.4), so the twelve SLVT buffer sizes are
# named. Its timing-driven mode spends skew on data paths, which hold repair
# then pays for: on the 1.5 placement the tree without it left 2,097 hold
# buffers after the tree stage against 2,385, for the same skew.
CTS_BUFFERS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
#
# The builder also picks its sink clusters and trunk cells from the
# placement, and on the 4K144 placement of the repaired RTL it picked small
# clusters: about 1,000 leaves of 14 sinks and 1,310 buffers, where the same
# part had built about 600 leaves of 24 sinks before. That part's tree is
# therefore built from BUFx12f trunk cells, which keep the mean arrival low,
# in clusters of at most 30 sinks and 40 um, near the earlier leaves
# (786 buffers, mean 273.1 ps at SS on make clock-skew).
CTS_OPTIONS_4k144 := -tree_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 40
export CTS_ARGS = -max_skew 15 -no_timing -buf_list "$(CTS_BUFFERS)" $(CTS_OPTIONS_$(SAQ_PART))

# every buffer and inverter that the flow puts on a clock net: the builder's
# list, and the size of the clock inverter ahead of falling-edge registers
CLOCK_FAMILY = $(CTS_BUFFERS) INVx5_ASAP7_75t_SL

# tck distribution (tck_tree.tcl)
# A BUFx8 drives up to 28 TAP clock pins and their wire, about 16 fF, at a
# 29 ps edge at SS. BUFx16f repeaters about every 60 um carry the 272 um from
# the pin to the muxes at 24 ps a step at SS and 18 ps at FF. The delays are
# built of BUFx16f pairs spanning a trunk step, which scale from SS to FF by
# about 1.4 as the trunk does, and of stacked BUFx2 cells, which scale by
# about 1.67.
export SAQ_TCK_LEAF_CELL = BUFx8_ASAP7_75t_SL
export SAQ_TCK_LEAF_SINKS = 28
export SAQ_TCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export SAQ_TCK_TRUNK_STEP = 60
export SAQ_TCK_DELAY_CELLS = BUFx16f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export SAQ_TCK_INVERTER_CELL = INVx5_ASAP7_75t_SL
# The delays' cells come in steps of 15 ps at SS and 9 ps at FF (a stacked
# BUFx2), and the two types scale alike between the corners, so a part whose
# tree scales otherwise can miss clk_core's mean at one corner. An offset at
# SS counts for half (SAQ_TCK_SS_WEIGHT), and a part within 6 ps of the mean
# at FF and 12 ps at SS leaves most of the 25 ps of tck's spread to
# clk_core's own band of about 18 ps, with few hold buffers for the offset at
# FF.
export SAQ_TCK_SS_WEIGHT = 0.5
export SAQ_TCK_BALANCE_LIMIT = 6
# scan clock muxes of the RTL, the root of every tree
export SAQ_CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
# clk_core root (gate_place.tcl). A kept BUFx16f 5 um from the mux toward
# its loads gave trees of 668 and 785 buffers in 7 to 9 levels on the 4K120
# and 4K144 placements, where the builder's own root gave 772 and 1,241 in
# 10. Farther out the mux drives the wire itself and the mean arrival comes
# later (3 to 4 ps at 10 um, 16 to 19 ps at 55 um). A BUFx12, BUFx12f or
# BUFx24 there changed the tree below it from placement to placement.
export SAQ_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export SAQ_CLOCK_ROOT_STEP = 5

# Hold repair aims 10 ps past zero. At 15 ps, with this release's trees, the
# 4K120 part took 2,809 hold buffers (803 on scan links, against limits of
# 2,333 and 900), most of them on ends that already met hold by 10 to 15 ps,
# where release 1.6 took 2,314 and read +8.7 ps at sign-off. At 10 ps the
# same layout took 1,704 (137 on scan links) and read +0.9 ps of hold at
# sign-off, and at 8 ps a tdi end missed by 1.0 ps.
export HOLD_SLACK_MARGIN = 10
# Input hold in the scan scenes is padded by 10 ps (timing_modes.tcl), and
# by 15 ps in the 4K144 part, where with 10 ps sign-off read rec_ready into
# rec_valid 0.14 ps short in shift and capture at FF.
export SAQ_INPUT_HOLD_PAD = $(if $(filter 4k144,$(SAQ_PART)),15,10)
# Repair aims past zero setup slack, since estimates from the extraction rules
# leave the routed design close to what repair saw. The 4K120 part's target
# is +90 ps at sign-off, over the 80 ps that serve the 4K144 part: with an
# aim of 80 the repaired RTL's 4K120 layout read +80.7 ps at sign-off, on
# rec_ready into the record's output stage, so that part aims at 110.
export SETUP_SLACK_MARGIN = $(if $(filter 4k144,$(SAQ_PART)),80,110)
export SAQ_SHIFT_SDC = $(PROJECT)/constraints/shift.sdc
export SAQ_CAPTURE_SDC = $(PROJECT)/constraints/capture.sdc
