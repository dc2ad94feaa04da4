# Guillemot-SAQ layout settings, by stage of the flow

export DESIGN_NAME = guillemot_saq
export PLATFORM = asap7
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT)/flow

# design and constraints
export SDC_FILE = $(PROJECT)/constraints/flow.sdc
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# libraries: LVT first, SLVT for late paths; slow and fast corners, with the
# SRAM's only view in both
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# floorplan
# The outline, SRAM row and taps come from floorplan.tcl, which redoes the
# stock outline that CORE_UTILIZATION only seeds.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.83
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# taps go in with the outline, so the tap step has nothing left to do
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7


# later stages
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
