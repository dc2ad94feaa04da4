# Tool commands and options, included by the project Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis
SYNTH_EFFORT ?= medium
synth_run = SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(TECH_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH_TOOL) tools/synth.tcl $(1) $(THREADS) $(2) $(3)

# reference for the equivalence check: $(1) file, $(2) sources, $(3) ports that the netlist lacks
reference_run = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) $(addprefix -D ,$(RTL_DEFINES)) \
  --ignore-assertions $(addprefix --remove-port ,$(3)) --findings $(1).found -o $(1) $(2)

# equivalence: $(1) folder that holds job.yaml and its inputs one level below
EQUIV_WALL_S ?= 3600
EQUIV_JOB := tools/eqcheck_job.yaml
comma := ,
space := $(subst x, ,x)
equiv_libs = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))
equiv_job = sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(equiv_libs)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB)
equiv_run = cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml

# RTL against RTL. The checker reads word-level cells in its golden only, so
# the candidate is the RTL in generic gates, from the synthesis front end
# stopped before mapping; its own job proves it against its reference.
# gates_run: $(1) file, $(2) sources
gates_run = SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH_TOOL) $(CURDIR)/tools/rtl_gates.tcl $(1) $(THREADS) $(TOP) $(2)

# equiv_rtl_job: $(1) folder with the inputs in in/, $(2) golden reference,
# $(3) candidate, $(4) job name; registers are compared one to one
EQUIV_RTL_WALL_S ?= 900
EQUIV_RTL_JOB := tools/eqcheck_rtl_job.yaml
equiv_rtl_job = sed -e 's|@GOLDEN@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' -e 's|@NAME@|$(4)|g' -e 's|@TOP@|$(TOP)|g' \
  -e 's|@LIBS@|$(equiv_libs)|' -e 's|@WALL@|$(EQUIV_RTL_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
  $(EQUIV_RTL_JOB) > $(1)/$(4).yaml

# The outer time-out only catches a run that overstays its own budget.
equiv_rtl_run = cd $$(realpath $(1)) && timeout $$(($(EQUIV_RTL_WALL_S) + 120)) $(EQUIV_TOOL) --config $(2).yaml

# exit statuses of the checker, and its verdict line in the log $(1)
EQUIV_EQUAL := 0
EQUIV_DIFFERENT := 1
equiv_verdict = sed -n 's/^.*Verdict: //p' $(1) | head -n 1

# place and route: the flow runs the router in place of openroad
OPENROAD_EXE := $(shell command -v $(PNR_TOOL))
PNR_FLOW_VARS = OPENROAD_EXE=$(or $(OPENROAD_EXE),$(error $(PNR_TOOL) is not on the PATH)) \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/parasitics.tcl SAQ_REPAIR_SETTINGS=$(CURDIR)/tools/repair.tcl \
  SAQ_CLOCK_LAYERS=$(CURDIR)/tools/clock_layers.tcl SAQ_EXTRACTION=$(CURDIR)/tools/extraction.tcl

# simulation: $(1) file list, $(2) top, $(3) seed, $(4) plusargs
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# gate netlist simulation: $(1) file list, $(2) top; the kit's cell models
# run without their timing
NETLIST_SIM_THREADS ?= 4
sim_netlist_run = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(NETLIST_SIM_THREADS) -nospecify

# versions as the tools print them
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
.PHONY: tool-versions
