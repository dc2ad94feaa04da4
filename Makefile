# Guillemot-SAQ build: synthesis, layout through placement, checks, simulation

TOP := guillemot_saq
THREADS ?= 8

# Two parts come from one RTL: 4k120 (level guillemot_saq, clk_core 909 ps)
# and 4k144 (level guillemot_saq_4k144, 753 ps). Each has its own design
# list, sign-off level and build folder, and the constraints take the part
# from SAQ_PART.
PARTS := 4k120 4k144
PART ?= 4k120
LEVEL_4k120 := guillemot_saq
LEVEL_4k144 := guillemot_saq_4k144
BUILD_4k120 := build/flow
BUILD_4k144 := build/flow_4k144
DESIGN_4k120 := design.json
DESIGN_4k144 := design_4k144.json
VIEWS_4k120 := build/views
VIEWS_4k144 := build/views_4k144
LEVEL := $(or $(LEVEL_$(PART)),$(error PART is $(PART), not one of $(PARTS)))
BUILD := $(BUILD_$(PART))
STAMPS := $(BUILD)/stamps
export SAQ_PART := $(PART)

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Slow-corner libraries for synthesis. LVT comes first, so flops, buffers and
# ties are LVT; SLVT is there for late paths, and the SRAM's view goes last.
SYNTH_VT ?= LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(SYNTH_VT),$(call slow_libs,$(vt))) $(SRAM_LIB)
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(SRAM_LEF)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, so every
# flop is a DFFHQN that the scan swap can replace with an SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# design sources and bench, as design.json lists them
DESIGN_JSON ?= $(DESIGN_$(PART))
json = $(shell python3 -c 'import json; d=json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL := $(call json,d["files"])
RTL_DEFINES := $(call json,d["defines"])
CORE_PERIOD_NS := $(call json,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk_core"])
BENCH := $(call json,d["bench"]["files"])
BENCH_TOP := $(call json,[d["bench"]["top"]])
BENCH_INC := $(call json,d["bench"]["inc"])

# constraints: the flow's own and the files that it sources
FLOW_SDC := constraints/flow.sdc
FLOW_SDC_FILES := $(FLOW_SDC) $(addprefix constraints/,part.sdc clocks.sdc derates.sdc ports.sdc crossings.sdc)

include tools/tools.mk
include flow/views.mk
.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts route final equiv equiv-place early check-floorplan check-floorplan-bad test sim clean FORCE
all: place

# A stage runs only when the content of its inputs changes. The digest of
# its inputs is written on every call and replaced only when it differs;
# the stage's own stamp keeps the digest that it was built from.
define digest
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
unchanged = cmp -s $< $@ && touch $@
FORCE:

# layout flow on the kit's scripts, in the stage folder $(1)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  $(PNR_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE)' \
  RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects
# A constraint that names no object is only a warning to the timer, so the
# stage fails on it here.
sdc_clean = { ! grep -hE 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)/logs/*.log || \
  { echo "a constraint matches nothing, see $(1)/logs"; false; }; }
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
write_netlist = ODB_FILE=$(1) NETLIST_FILE=$(2) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

# inputs of each layout stage, beside the stage before it
FLOW_BASE = flow/config.mk $(FLOW_SDC_FILES) tools/parasitics.tcl
FLOORPLAN_FILES = $(FLOW_BASE) $(addprefix flow/,pre_floorplan.tcl scan_swap.tcl revision_cells.tcl floorplan.tcl post_floorplan.tcl \
  pins.tcl regions.tcl spares.tcl pdn.tcl)
PLACE_FILES = $(FLOW_BASE) $(addprefix flow/,post_global_place.tcl regions.tcl scan_stitch.tcl revision_pairs.tcl post_detail_place.tcl \
  report_place.tcl check_place.tcl) scripts/ir_early.tcl scripts/bumps.tcl
CTS_FILES = $(FLOW_BASE) tools/repair.tcl constraints/shift.sdc constraints/capture.sdc $(addprefix flow/,cts.mk gate_place.tcl post_cts.tcl scan_order.tcl \
  report_cts.tcl timing_modes.tcl tck_tree.tcl)
ROUTE_FILES = $(CTS_FILES) $(addprefix flow/,route.mk pre_global_route.tcl post_global_route.tcl post_detail_route.tcl skew_eco.tcl power_recovery.tcl hold_eco.tcl) \
  tools/clock_layers.tcl tools/extraction.tcl
FINAL_FILES = $(ROUTE_FILES) flow/pre_final_report.tcl scripts/bumps.tcl

# synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.digest: FORCE
	$(call digest,$(RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC_FILES),$(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(RTL_DEFINES))
$(STAMPS)/synth.done: $(STAMPS)/synth.digest
	@$(unchanged) || { rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth && \
	  SAQ_SYNTHESIS=1 $(call synth_run,$(BUILD)/synth,$(FLOW_SDC),$(RTL)) 2>&1 | tee $(BUILD)/synth/synth.log && \
	  cp $< $@; }

# cell counts of the last synthesis, for the run records
runs/synth_cells.rst: $(STAMPS)/synth.done
	python3 scripts/synth_cells.py $(BUILD)/synth/$(TOP).v $(RTL) > $@.new && mv $@.new $@

# equivalence of the synthesized netlist with the RTL
equiv: $(STAMPS)/equiv.done
$(STAMPS)/equiv.digest: $(STAMPS)/synth.done FORCE
	$(call digest,$(RTL) $(BUILD)/synth/$(TOP).v $(EQUIV_JOB),$(SLOW_LIBS) $(EQUIV_WALL_S) $(RTL_DEFINES))
$(STAMPS)/equiv.done: $(STAMPS)/equiv.digest
	@$(unchanged) || { rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in && \
	  $(call reference_run,$(BUILD)/equiv/in/ref.v,$(RTL)) && \
	  cp $(BUILD)/synth/$(TOP).v $(BUILD)/equiv/in/netlist.v && \
	  cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages && \
	  $(equiv_job) > $(BUILD)/equiv/job.yaml && \
	  ( $(call equiv_run,$(BUILD)/equiv) ) 2>&1 | tee $(BUILD)/equiv/run.log && \
	  cp $< $@; }

# Equivalence of rtl/ with the RTL of the last release. Each side's ID
# constants are first set to one literal, so any other change of logic fails.
# The revision cells take their selection from the ID literals, so they are
# set alike with them. The release's reference is the golden and a gate form
# of this checkout's RTL the candidate; a job of its own proves that gate
# form against this checkout's reference. Release 1.6.1 is 1.6's rtl/ with
# the metal-only change's patch applied, both taken from its commit. The
# reset repair of 1.7 changed the commit and statistics crossings, so those
# files are taken from this checkout on both sides, and the compare holds
# every other file to 1.6.1.
RELEASE_NAME := 1.6.1
RELEASE_COMMIT := d93da10
RELEASE_PATCH := eco/rtl.patch
RELEASE_REPAIRED := rtl/guillemot_saq.sv rtl/saq_ahb_regs.sv rtl/saq_cfg_cdc.sv rtl/saq_stats.sv
RELEASE_IDS := ID_VALUE IDCODE
RELEASE_ID_LITERAL := 32'h0000_0000
RELEASE_EQUIV_DIR ?= $(BUILD)/equiv-release
RELEASE_EQUIV_BAD_DIR ?= $(BUILD)/equiv-release-bad
RELEASE_EQUIV_BAD_PATCH := tests/cases/bad_equiv_settle.patch
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

# Both sides' sources, references and jobs, and the gate form of this
# checkout's side; $(1) folder, $(2) patch for this checkout's side or none
release_inputs = rm -rf $(1) && mkdir -p $(1)/release $(1)/current $(1)/in && \
  { git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
    { echo "FAIL release $(RELEASE_NAME) ($(RELEASE_COMMIT)) is not in the history of this checkout, as in a shallow clone"; false; }; } && \
  { git archive $(RELEASE_COMMIT) design.json rtl $(RELEASE_PATCH) | tar -x -C $(1)/release || \
    { echo "FAIL no design.json, rtl/ and $(RELEASE_PATCH) in $(RELEASE_COMMIT)"; false; }; } && \
  { patch -p1 -s -d $(1)/release < $(1)/release/$(RELEASE_PATCH) || \
    { echo "FAIL $(RELEASE_PATCH) of $(RELEASE_COMMIT) does not apply to its rtl/"; false; }; } && \
  cp $(RELEASE_REPAIRED) $(1)/release/rtl/ && \
  cp $(DESIGN_JSON) $(1)/current/design.json && cp -r rtl $(1)/current/ && \
  $(if $(2),{ patch -p1 -s -d $(1)/current < $(2) || { echo "FAIL $(2) does not apply to rtl/"; false; }; } &&) \
  for side in release current; do \
    python3 scripts/set_ids.py $(1)/$$side "$(RELEASE_ID_LITERAL)" $(RELEASE_IDS) || \
      { echo "FAIL the IDs of the $$side side are not set"; exit 1; }; \
    ( cd $(1)/$$side && $(call reference_run,$(abspath $(1))/in/$$side.v,$(call design_files,.)) ) > $(1)/$$side-reference.log 2>&1 || \
      { echo "FAIL no reference of the $$side side, see $(1)/$$side-reference.log"; exit 1; }; \
  done && \
  { ( cd $(1)/current && $(call gates_run,$(abspath $(1))/in/current_gates.v,$(call design_files,.)) ) > $(1)/current-gates.log 2>&1 || \
    { echo "FAIL no gate form of the current side, see $(1)/current-gates.log"; false; }; } && \
  $(call equiv_rtl_job,$(1),current.v,current_gates.v,gates) && \
  $(call equiv_rtl_job,$(1),release.v,current_gates.v,release)

# runs job $(2) of folder $(1) and leaves the checker's exit status in $$status
release_job = status=0; ( $(call equiv_rtl_run,$(1),$(2)) ) > $(1)/$(2).log 2>&1 || status=$$?; \
  echo "$(2): $$($(call equiv_verdict,$(1)/$(2).log))"
gates_verdict = [ $$status -eq $(EQUIV_EQUAL) ] || \
  { echo "FAIL the gate form is not proven equal to its RTL (exit $$status), see $(1)/gates.log"; exit 1; }

equiv-release:
	@$(call release_inputs,$(RELEASE_EQUIV_DIR))
	@$(call release_job,$(RELEASE_EQUIV_DIR),gates); $(call gates_verdict,$(RELEASE_EQUIV_DIR))
	@$(call release_job,$(RELEASE_EQUIV_DIR),release); \
	case $$status in \
	  $(EQUIV_EQUAL)) echo "PASS rtl/ is equivalent to release $(RELEASE_NAME) ($(RELEASE_COMMIT)) with the IDs set alike and $(notdir $(RELEASE_REPAIRED)) as here";; \
	  $(EQUIV_DIFFERENT)) echo "FAIL rtl/ differs from release $(RELEASE_NAME) ($(RELEASE_COMMIT)) beyond its IDs, see $(RELEASE_EQUIV_DIR)/release.log"; exit 1;; \
	  *) echo "FAIL no verdict against release $(RELEASE_NAME) (exit $$status), see $(RELEASE_EQUIV_DIR)/release.log"; exit 1;; \
	esac

# The compare must find a copy of rtl/ with one line of logic changed (the
# restart settle count reset full) not equivalent to the release.
equiv-release-bad:
	@$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR),$(RELEASE_EQUIV_BAD_PATCH))
	@$(call release_job,$(RELEASE_EQUIV_BAD_DIR),gates); $(call gates_verdict,$(RELEASE_EQUIV_BAD_DIR))
	@$(call release_job,$(RELEASE_EQUIV_BAD_DIR),release); \
	case $$status in \
	  $(EQUIV_DIFFERENT)) echo "PASS the compare finds rtl/ with $(notdir $(RELEASE_EQUIV_BAD_PATCH)) not equivalent to release $(RELEASE_NAME)";; \
	  $(EQUIV_EQUAL)) echo "FAIL equiv-release passed a copy of rtl/ with $(notdir $(RELEASE_EQUIV_BAD_PATCH))"; exit 1;; \
	  *) echo "FAIL no verdict on $(notdir $(RELEASE_EQUIV_BAD_PATCH)) (exit $$status), see $(RELEASE_EQUIV_BAD_DIR)/release.log"; exit 1;; \
	esac
.PHONY: equiv-release equiv-release-bad

# equivalence of the placed netlist with the RTL, in functional mode; the
# scan outputs that stitching added are left out of both
equiv-place: $(STAMPS)/equiv-place.done
$(STAMPS)/equiv-place.digest: $(STAMPS)/place.done FORCE
	$(call digest,$(RTL) $(BUILD)/place/placed.def $(EQUIV_JOB),$(SLOW_LIBS) $(EQUIV_WALL_S) $(RTL_DEFINES))
$(STAMPS)/equiv-place.done: $(STAMPS)/equiv-place.digest
	@$(unchanged) || { rm -rf $(BUILD)/equiv-place && mkdir -p $(BUILD)/equiv-place/in && \
	  $(call reference_run,$(BUILD)/equiv-place/in/ref.v,$(RTL),scan_out) && \
	  $(call write_netlist,$(BUILD)/place/placed.odb,$(BUILD)/equiv-place/placed.v) && \
	  python3 scripts/drop_port.py scan_out < $(BUILD)/equiv-place/placed.v > $(BUILD)/equiv-place/in/netlist.v && \
	  cp -r $(BUILD)/synth/stages $(BUILD)/equiv-place/in/stages && \
	  $(equiv_job) > $(BUILD)/equiv-place/job.yaml && \
	  ( $(call equiv_run,$(BUILD)/equiv-place) ) 2>&1 | tee $(BUILD)/equiv-place/run.log && \
	  cp $< $@; }

# floorplan, macros, taps, grid and scan swap
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.digest: $(STAMPS)/synth.done FORCE
	$(call digest,$(BUILD)/synth/$(TOP).v $(FLOORPLAN_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.digest
	@$(unchanged) || { rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan && \
	  cp $(BUILD)/synth/$(TOP).v $(BUILD)/floorplan/1_2_yosys.v && \
	  cp $(FLOW_SDC) $(BUILD)/floorplan/1_2_yosys.sdc && \
	  $(call orfs,$(BUILD)/floorplan) do-1_synth do-floorplan && \
	  $(call sdc_clean,$(BUILD)/floorplan) && \
	  $(call write_def,$(BUILD)/floorplan/2_floorplan.odb,$(BUILD)/floorplan/floorplan.def) && \
	  cp $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/floorplan.odb && \
	  cp $< $@; }

# global placement, scan stitch, repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.digest: $(STAMPS)/floorplan.done FORCE
	$(call digest,$(BUILD)/floorplan/floorplan.def $(PLACE_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(STAMPS)/place.done: $(STAMPS)/place.digest
	@$(unchanged) || { rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place && \
	  cp $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/2_floorplan.sdc $(BUILD)/place/ && \
	  $(call orfs,$(BUILD)/place) do-place && \
	  $(call sdc_clean,$(BUILD)/place) && \
	  $(call write_def,$(BUILD)/place/3_place.odb,$(BUILD)/place/placed.def) && \
	  cp $(BUILD)/place/3_place.odb $(BUILD)/place/placed.odb && \
	  cp $< $@; }

# clock trees, with timing repair once the trees stand
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.digest: $(STAMPS)/place.done FORCE
	$(call digest,$(BUILD)/place/placed.def $(CTS_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(STAMPS)/cts.done: $(STAMPS)/cts.digest
	@$(unchanged) || { rm -rf $(BUILD)/cts && mkdir -p $(BUILD)/cts && \
	  cp $(BUILD)/place/3_place.odb $(BUILD)/place/3_place.sdc $(BUILD)/cts/ && \
	  $(call orfs,$(BUILD)/cts) do-cts && \
	  $(call sdc_clean,$(BUILD)/cts) && \
	  $(call write_def,$(BUILD)/cts/4_cts.odb,$(BUILD)/cts/cts.def) && \
	  cp $< $@; }

# global and detailed routing, with repair on the global routes
route: $(STAMPS)/route.done
$(STAMPS)/route.digest: $(STAMPS)/cts.done FORCE
	$(call digest,$(BUILD)/cts/cts.def $(ROUTE_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(STAMPS)/route.done: $(STAMPS)/route.digest
	@$(unchanged) || { rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route && \
	  cp $(BUILD)/cts/4_cts.odb $(BUILD)/cts/4_cts.sdc $(BUILD)/route/ && \
	  $(call orfs,$(BUILD)/route) do-route && \
	  $(call sdc_clean,$(BUILD)/route) && \
	  $(call write_def,$(BUILD)/route/5_route.odb,$(BUILD)/route/routed.def) && \
	  cp $< $@; }

# fill, final reports, the GDS merge, and the views for sign-off in final/
final: $(STAMPS)/final.done
$(STAMPS)/final.digest: $(STAMPS)/route.done FORCE
	$(call digest,$(BUILD)/route/routed.def $(FINAL_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(STAMPS)/final.done: $(STAMPS)/final.digest
	@$(unchanged) || { rm -rf $(BUILD)/final && mkdir -p $(BUILD)/final && \
	  cp $(BUILD)/route/5_route.odb $(BUILD)/route/5_route.sdc $(BUILD)/final/ && \
	  $(call orfs,$(BUILD)/final) do-finish do-gds && \
	  $(call sdc_clean,$(BUILD)/final) && \
	  cp $(BUILD)/final/6_final.def $(BUILD)/final/$(TOP).def && \
	  cp $(BUILD)/final/6_final.gds $(BUILD)/final/$(TOP).gds && \
	  cp $(BUILD)/final/6_final.v $(BUILD)/final/$(TOP).v && \
	  cp $(BUILD)/cts/scan_chains.txt $(BUILD)/final/ && \
	  cp $< $@; }

# constraints and taps on the placed design, by the sign-off command
early: $(STAMPS)/place.done
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(BUILD)/place/placed.def --out $(BUILD)/early

# The part's design list, sign-off level and build folder against the part
# that the constraints name: its define, clk_core period, modes and files
PART_CHECK_DIR ?= $(BUILD)/check-part
check_part = python3 scripts/check_part.py --part $(PART) --design $(1) --config $(2) --build $(BUILD)
check-part:
	@$(call check_part,$(DESIGN_JSON),signoff/$(LEVEL).toml)

# The check must fail on a design list with the other part's define and on
# a sign-off level with one mode set to the other part.
other_part = $(firstword $(filter-out $(PART),$(PARTS)))
check-part-bad:
	@rm -rf $(PART_CHECK_DIR) && mkdir -p $(PART_CHECK_DIR)
	@sed 's/"SAQ_$(shell echo $(PART) | tr a-z A-Z)"/"SAQ_$(shell echo $(other_part) | tr a-z A-Z)"/' $(DESIGN_JSON) \
	  > $(PART_CHECK_DIR)/define.json
	@awk '/SAQ_PART = "$(PART)"/ && !done { sub("$(PART)", "$(other_part)"); done = 1 } { print }' signoff/$(LEVEL).toml \
	  > $(PART_CHECK_DIR)/mode.toml
	@for case in define.json:$(DESIGN_JSON):signoff/$(LEVEL).toml:define \
	    mode.toml:$(DESIGN_JSON):$(PART_CHECK_DIR)/mode.toml:modes; do \
	  IFS=: read name design config verdict <<< "$$case"; \
	  [ $$name = define.json ] && design=$(PART_CHECK_DIR)/define.json; \
	  if $(call check_part,$$design,$$config) > $(PART_CHECK_DIR)/$$name.log; then \
	    echo "check-part passed $$name, which names the other part"; exit 1; \
	  elif grep -q "^FAIL part $(PART) $$verdict:" $(PART_CHECK_DIR)/$$name.log; then \
	    echo "check-part fails on $$name: $$(grep -m1 "^FAIL part $(PART) $$verdict:" $(PART_CHECK_DIR)/$$name.log)"; \
	  else echo "check-part failed $$name without its verdict, see $(PART_CHECK_DIR)/$$name.log"; exit 1; fi; \
	done
.PHONY: check-part check-part-bad

# floorplan and scan targets on the placed design
check-floorplan: $(STAMPS)/place.done
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/placed.def \
	  --chains $(BUILD)/place/scan_chains.txt

# the floorplan check must fail on floorplan and placed DEFs that each break one rule
check-floorplan-bad: $(STAMPS)/place.done
	rm -rf $(BUILD)/bad && mkdir -p $(BUILD)/bad
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/cases/bad_floorplan.py $(BUILD)/place/placed.def $(BUILD)/bad
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/cases/bad_floorplan.py $(BUILD)/floorplan/floorplan.def $(BUILD)/bad floorplan
	@count=0; for def in $(BUILD)/bad/bad_*.def; do \
	  count=$$((count + 1)); \
	  case $$def in \
	    */bad_floorplan_*) stages="--floorplan $$def --placed $(BUILD)/place/placed.def" ;; \
	    *) stages="--floorplan $(BUILD)/floorplan/floorplan.def --placed $$def" ;; \
	  esac; \
	  if FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py \
	    $$stages --chains $(BUILD)/place/scan_chains.txt > $$def.log 2>&1; then \
	    echo "check_floorplan passed $$def, which breaks a rule"; exit 1; \
	  else echo "check_floorplan fails $$def: $$(grep -m1 FAIL $$def.log)"; fi; \
	done; [ $$count -gt 0 ]

# floorplan, pin, Vt and M7 targets on the routed design
ROUTED_DEF ?= $(BUILD)/final/$(TOP).def
BAD_ROUTED_DIR ?= $(BUILD)/bad-routed
check-routed: $(STAMPS)/final.done
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py --routed $(ROUTED_DEF)

# the routed check must fail on routed DEFs that each break one rule
check-routed-bad: $(STAMPS)/final.done
	rm -rf $(BAD_ROUTED_DIR) && mkdir -p $(BAD_ROUTED_DIR)
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/cases/bad_floorplan.py $(ROUTED_DEF) $(BAD_ROUTED_DIR) routed
	@count=0; for def in $(BAD_ROUTED_DIR)/bad_*.def; do count=$$((count + 1)); \
	  if FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/check_floorplan.py --routed $$def > $$def.log 2>&1; then \
	    echo "check_floorplan passed $$def, which breaks a rule"; exit 1; \
	  else echo "check_floorplan fails $$def: $$(grep -m1 FAIL $$def.log)"; fi; done; [ $$count -gt 0 ]

# No clock net of the routed layout on M7, where the top's buses and the
# block's own signals share the tracks
CLOCK_M7_DIR ?= $(BUILD)/clock-m7
clock-m7: $(STAMPS)/final.done
	python3 scripts/clock_m7.py $(ROUTED_DEF) --max-nets 0

# the check must fail on a copy with one clock net given an M7 segment
clock-m7-bad: $(STAMPS)/final.done
	rm -rf $(CLOCK_M7_DIR) && mkdir -p $(CLOCK_M7_DIR)
	python3 tests/cases/bad_clock_m7.py $(ROUTED_DEF) $(CLOCK_M7_DIR)/bad_clock_m7.def
	@if python3 scripts/clock_m7.py $(CLOCK_M7_DIR)/bad_clock_m7.def --max-nets 0 > $(CLOCK_M7_DIR)/bad.log 2>&1; then \
	  echo "clock-m7 passed a copy with a clock net on M7"; exit 1; \
	else echo "clock-m7 fails the copy: $$(grep '^FAIL' $(CLOCK_M7_DIR)/bad.log)"; fi
.PHONY: clock-m7 clock-m7-bad

# Revision tie cells: eight pairs, each bit's load on the cell that its ID
# literal names, the partner beside it. CI checks the placement and make
# signoff the routed layout.
REVISION_DEF ?= $(BUILD)/place/placed.def
REVISION_NETLIST ?= $(BUILD)/synth/$(TOP).v
REVISION_EXPECT ?= id=0x0 version=0x9
REVISION_DIR ?= $(BUILD)/revision-cells
revision_cells = FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/revision_cells.py --def $(1) \
  --netlist $(REVISION_NETLIST) $(addprefix --expect ,$(REVISION_EXPECT))

revision-cells: $(STAMPS)/place.done
	$(call revision_cells,$(REVISION_DEF))

# The check must fail on copies with one pair split, one bit's load on a new
# tie cell outside the wrapper and one partner deleted, each on its own bit.
revision-cells-bad: $(STAMPS)/place.done
	rm -rf $(REVISION_DIR)/bad && mkdir -p $(REVISION_DIR)/bad
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/cases/bad_revision.py $(REVISION_DEF) $(REVISION_DIR)/bad \
	  > $(REVISION_DIR)/bad/write.log 2>&1
	@count=0; while read -r _ def bit; do count=$$((count + 1)); \
	  if $(call revision_cells,$$def) > $$def.log 2>&1; then \
	    echo "revision_cells passed $$def, which breaks $$bit"; exit 1; \
	  elif grep -qF "FAIL revision $$bit:" $$def.log; then \
	    echo "revision_cells fails $$def: $$(grep -m1 -F "FAIL revision $$bit:" $$def.log)"; \
	  else echo "revision_cells failed $$def without a verdict on $$bit, see $$def.log"; exit 1; fi; \
	done < <(grep '^bad_revision: ' $(REVISION_DIR)/bad/write.log); [ $$count -eq 3 ]

# Distance from every site to the nearest spare of each type and to the
# nearest group, with the group figure held to the limit in every region
SPARE_DEF ?= $(BUILD)/place/placed.def
SPARE_DIR ?= $(BUILD)/spare-coverage
SPARE_LIMIT := 15.0
spare_coverage = FLOW_HOME=$(FLOW_HOME) openroad -python -exit scripts/spare_coverage.py --def $(1) \
  --limit $(2) --report $(3)

spare-coverage: $(STAMPS)/place.done
	@mkdir -p $(SPARE_DIR)
	$(call spare_coverage,$(SPARE_DEF),$(SPARE_LIMIT),$(SPARE_DIR)/coverage.txt)

# With the group nearest the middle of the logic band deleted, the band must
# fail at its own figure plus 0.01 um, which the layout itself passes.
spare-coverage-bad: $(STAMPS)/place.done
	rm -rf $(SPARE_DIR)/bad && mkdir -p $(SPARE_DIR)/bad
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit tests/cases/bad_spares.py $(SPARE_DEF) $(SPARE_DIR)/bad \
	  > $(SPARE_DIR)/bad/write.log 2>&1
	@$(call spare_coverage,$(SPARE_DEF),$(SPARE_LIMIT),$(SPARE_DIR)/bad/layout.txt) > $(SPARE_DIR)/bad/layout.log 2>&1; \
	band=$$(sed -n 's/^[A-Z]* spare coverage logic band: farthest site from a group \([0-9.]*\) um.*/\1/p' $(SPARE_DIR)/bad/layout.log); \
	if [ -z "$$band" ]; then echo "spare-coverage gave no logic band figure, see $(SPARE_DIR)/bad/layout.log"; exit 1; fi; \
	limit=$$(awk -v band=$$band 'BEGIN { printf "%.2f", band + 0.01 }'); \
	$(call spare_coverage,$(SPARE_DEF),$$limit,$(SPARE_DIR)/bad/at_band.txt) > $(SPARE_DIR)/bad/at_band.log 2>&1; \
	if ! grep -q '^PASS spare coverage logic band:' $(SPARE_DIR)/bad/at_band.log; then \
	  echo "the layout's logic band fails at $$limit um, see $(SPARE_DIR)/bad/at_band.log"; exit 1; fi; \
	if $(call spare_coverage,$(SPARE_DIR)/bad/bad_spares_group_deleted.def,$$limit,$(SPARE_DIR)/bad/deleted.txt) \
	    > $(SPARE_DIR)/bad/deleted.log 2>&1; then \
	  echo "spare-coverage passed a copy with a group deleted at $$limit um"; exit 1; \
	elif grep -q '^FAIL spare coverage logic band:' $(SPARE_DIR)/bad/deleted.log; then \
	  echo "spare-coverage fails on $$(sed -n 's/^bad_spares: //p' $(SPARE_DIR)/bad/write.log): $$(grep '^FAIL spare coverage logic band:' $(SPARE_DIR)/bad/deleted.log)"; \
	else echo "spare-coverage failed without a logic band verdict, see $(SPARE_DIR)/bad/deleted.log"; exit 1; fi
.PHONY: revision-cells revision-cells-bad spare-coverage spare-coverage-bad

# IR map at 1.25 times the power of a sign-off run that took in power and ir
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_DIR ?= $(BUILD)/ir-map
# Each rail stays at or below release 1.4's drop at 1.25 times (R17), since
# the integration notes leave the top the rest of the 3%.
IR_RAIL_LIMITS := VDD=8.51 VSS=7.32
ir-map:
	FLOW_HOME=$(FLOW_HOME) $(IR_PYTHON) scripts/ir_map.py --report $(SIGNOFF_OUT) --def $(ROUTED_DEF) \
	  --sources signoff/power_sources.toml --out $(IR_DIR) $(addprefix --rail-limit ,$(IR_RAIL_LIMITS))

# the IR map must fail on a drop over 3%, one over the rail limit, a cut row
# and a missing file
ir-map-bad:
	rm -rf $(IR_DIR)/bad && mkdir -p $(IR_DIR)/bad
	python3 tests/cases/bad_ir.py $(SIGNOFF_OUT) $(IR_DIR)/bad $(patsubst VDD=%,%,$(filter VDD=%,$(IR_RAIL_LIMITS)))
	@count=0; for report in $(IR_DIR)/bad/bad_*; do count=$$((count + 1)); \
	  if FLOW_HOME=$(FLOW_HOME) $(IR_PYTHON) scripts/ir_map.py --report $$report --def $(ROUTED_DEF) \
	    --sources signoff/power_sources.toml --out $$report/map $(addprefix --rail-limit ,$(IR_RAIL_LIMITS)) > $$report.log 2>&1; then \
	    echo "ir_map passed $$report, which is bad"; exit 1; \
	  else echo "ir_map fails $$report: $$(grep -m1 -E '^(ERROR|FAIL)' $$report.log)"; fi; done; [ $$count -gt 0 ]

.PHONY: check-routed check-routed-bad ir-map ir-map-bad

# scan shift through every chain, on the final netlist once there is one
SCAN_DIR ?= $(BUILD)/scan-sim
NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(SCAN_DIR)/placed.v)
CHAINS ?= $(firstword $(wildcard $(BUILD)/final/scan_chains.txt) $(BUILD)/place/scan_chains.txt)
scan_sim = python3 scripts/scan_sim.py --netlist $(1) --chains $(2) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
  --files $(3)/files.f --run "$(call sim_netlist_run,$(3)/files.f,scan_shift_tb)"

$(SCAN_DIR)/placed.v: $(STAMPS)/place.done
	@mkdir -p $(SCAN_DIR)
	$(call write_netlist,$(BUILD)/place/placed.odb,$@)

scan-sim: $(NETLIST)
	$(call scan_sim,$(NETLIST),$(CHAINS),$(SCAN_DIR))

# the scan simulation must fail on a cut link, two flops in swapped places,
# a stuck scan_out and a chain file of the wrong length
scan-sim-bad: $(NETLIST)
	python3 tests/cases/bad_scan.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_DIR)/bad
	@count=0; for case in $(SCAN_DIR)/bad/*/; do \
	  count=$$((count + 1)); \
	  if $(call scan_sim,$${case}netlist.v,$${case}scan_chains.txt,$${case}sim) > $${case}result.txt 2>&1; then \
	    echo "scan-sim passed $$case, which breaks a chain"; exit 1; \
	  else echo "scan-sim fails on $$(cat $${case}case.txt): $$(grep -m1 '^FAIL' $${case}result.txt)"; fi; \
	done; [ $$count -eq 4 ]

# scan capture of random patterns through every chain, against the synthesized
# netlist before scan insertion; on the final netlist once there is one
CAPTURE_DIR ?= $(BUILD)/capture-sim
CAPTURE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(CAPTURE_DIR)/placed.v)
CAPTURE_REFERENCE ?= $(BUILD)/synth/$(TOP).v
CAPTURE_PATTERNS ?= 64
CAPTURE_SEED ?= 1
capture_sim = python3 scripts/capture_sim.py --netlist $(1) --chains $(2) --reference $(CAPTURE_REFERENCE) \
  --liberty $(SLOW_LIBS) --kit-models $(PLATFORM_DIR)/verilog/stdcell --patterns $(CAPTURE_PATTERNS) \
  --seed $(CAPTURE_SEED) --files $(3)/files.f --run "$(call sim_netlist_run,$(3)/files.f,scan_capture_tb)"

$(CAPTURE_DIR)/placed.v: $(STAMPS)/place.done
	@mkdir -p $(CAPTURE_DIR)
	$(call write_netlist,$(BUILD)/place/placed.odb,$@)

capture-sim: $(CAPTURE_NETLIST)
	$(call capture_sim,$(CAPTURE_NETLIST),$(CHAINS),$(CAPTURE_DIR)/sim)

# The capture simulation must fail, with wrong captures, on a netlist with one
# clock gate's test enable tied high, one with two flops in swapped places
# and one whose SRAM enables are cut by scan_en alone, as in release 1.2. The
# RTL patch of that last change must still apply to the sources.
capture-sim-bad: $(CAPTURE_NETLIST)
	patch -p1 -s --dry-run < tests/cases/sram_enable_1_2.patch
	python3 tests/cases/bad_capture.py --netlist $(CAPTURE_NETLIST) --chains $(CHAINS) --out $(CAPTURE_DIR)/bad
	@count=0; for case in $(CAPTURE_DIR)/bad/*/; do \
	  count=$$((count + 1)); \
	  if $(call capture_sim,$${case}netlist.v,$${case}scan_chains.txt,$${case}sim) > $${case}result.txt 2>&1; then \
	    echo "capture-sim passed $$case, which captures wrongly"; exit 1; \
	  elif grep -q '^FAIL pattern [0-9]*: [0-9]* compared, [0-9]* wrong' $${case}result.txt; then \
	    echo "capture-sim fails on $$(cat $${case}case.txt): $$(grep -m1 '^FAIL pattern' $${case}result.txt)"; \
	  else echo "capture-sim failed on $$(cat $${case}case.txt) without a wrong capture, see $${case}result.txt"; exit 1; fi; \
	done; [ $$count -eq 3 ]

# four-state run of the RTL from power-up through the three resets
RESET_DIR ?= $(BUILD)/reset-sim
RESET_RTL ?= $(RTL)
RECORD_RTL = $(filter %saq_record.sv,$(RESET_RTL))
reset_run = mkdir -p $(1) && printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(2) $(SIM_MODELS) tb/reset_x_tb.sv > $(1)/files.f && \
  { $(call sim_run,$(1)/files.f,reset_x_tb,$(SIM_SEED),) > $(1)/sim.log 2>&1; status=$$?; \
    grep '^RESET' $(1)/sim.log; [ $$status -eq 0 ] && grep -q '^RESET PASS' $(1)/sim.log; }

reset-sim:
	@$(call reset_run,$(RESET_DIR),$(RESET_RTL))

# the reset run must fail once spare_valid of the record buffer loses its reset
reset-sim-bad:
	@mkdir -p $(RESET_DIR)/bad
	python3 tests/cases/bad_reset.py $(RECORD_RTL) spare_valid $(RESET_DIR)/bad/saq_record.sv
	@if $(call reset_run,$(RESET_DIR)/bad,$(patsubst $(RECORD_RTL),$(RESET_DIR)/bad/saq_record.sv,$(RESET_RTL))); then \
	  echo "reset-sim passed a record buffer without the reset of spare_valid"; exit 1; \
	else echo "reset-sim fails on a record buffer without the reset of spare_valid"; fi

.PHONY: scan-sim scan-sim-bad capture-sim capture-sim-bad reset-sim reset-sim-bad

# hold buffers of the routed design by class and binding scene
# (runs/hold_repair.rst)
hold-classes: $(STAMPS)/final.done
	HOLD_DB=6_final.odb HOLD_SDC=6_final.sdc HOLD_SPEF=$(abspath $(BUILD)/final/6_final.spef) \
	  HOLD_OUT=$(abspath $(BUILD)/final/hold_classes.tsv) \
	  $(call orfs,$(BUILD)/final) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes
	python3 scripts/hold_summary.py $(BUILD)/final/hold_classes.tsv $(HOLD_LIMITS) --reference $(HOLD_REFERENCE)

# At most 900 hold buffers on scan links and 2,333 in all, against R17's 796
# and 2,333, whose counts by class the reference holds beside the plan's
HOLD_LINK_LIMIT := 900
HOLD_TOTAL_LIMIT := 2333
HOLD_LIMITS = --link-limit $(HOLD_LINK_LIMIT) --total-limit $(HOLD_TOTAL_LIMIT)
HOLD_REFERENCE := tests/cases/hold_classes_reference.tsv

# The limits must fail on copies of the table: one with 1.1's buffers on its
# links, and one that holds a buffer more than the total's limit, the last
# of them on a chain bound only in capture, while its links still pass.
hold-classes-bad: $(BUILD)/final/hold_classes.tsv
	python3 tests/cases/bad_hold_links.py $< $(BUILD)/final/hold_classes_bad.tsv
	@if python3 scripts/hold_summary.py $(BUILD)/final/hold_classes_bad.tsv $(HOLD_LIMITS) \
	    > $(BUILD)/final/hold_classes_bad.txt 2>&1; then \
	  echo "hold-classes passed a table with 1.1's buffers on its scan links"; exit 1; \
	elif grep -q '^FAIL .* on scan links' $(BUILD)/final/hold_classes_bad.txt; then \
	  echo "hold-classes fails on it: $$(grep '^FAIL' $(BUILD)/final/hold_classes_bad.txt)"; \
	else echo "hold-classes failed without a verdict, see $(BUILD)/final/hold_classes_bad.txt"; exit 1; fi
	python3 tests/cases/bad_hold_total.py $< $(BUILD)/final/hold_classes_bad_total.tsv $(HOLD_TOTAL_LIMIT)
	@if python3 scripts/hold_summary.py $(BUILD)/final/hold_classes_bad_total.tsv $(HOLD_LIMITS) \
	    > $(BUILD)/final/hold_classes_bad_total.txt 2>&1; then \
	  echo "hold-classes passed a table with $$(($(HOLD_TOTAL_LIMIT) + 1)) buffers or more"; exit 1; \
	elif grep -q '^FAIL .* in all' $(BUILD)/final/hold_classes_bad_total.txt && \
	    grep -q '^PASS .* on scan links' $(BUILD)/final/hold_classes_bad_total.txt; then \
	  echo "hold-classes fails on it: $$(grep '^FAIL' $(BUILD)/final/hold_classes_bad_total.txt)"; \
	else echo "hold-classes failed without the total's verdict alone, see $(BUILD)/final/hold_classes_bad_total.txt"; exit 1; fi
$(BUILD)/final/hold_classes.tsv:
	$(MAKE) --no-print-directory hold-classes
.PHONY: hold-classes hold-classes-bad

# Clock skew by register and SRAM clock pin, per clock, in functional, shift
# and capture mode at SS and FF, on the routed database and its parasitics.
# In shift and capture tck reaches the TAP directly and every other register
# through a scan clock mux, and the three parts are reported apart.
SKEW_DIR ?= $(BUILD)/clock-skew
SKEW_LIMIT := 30
SKEW_TCK_SCAN_LIMIT := 25
# The mean clk_core arrival at SS stays within 10 ps of 1.6's on this check
# (247.8 ps on R22), in both parts, so that the top's clock balance holds
# for either.
SKEW_MEAN_LIMITS := func:SS:clk_core:237.8:257.8
SKEW_MODES := func shift capture
SKEW_CORNERS := ss ff
SCAN_CLOCK_MUXES := clk_core:u_clk_core_mux.u_mux hclk:u_hclk_mux.u_mux
# clocks of each mode; in the scan modes tck alone drives every tree
SKEW_CLOCKS_func := 3
SKEW_CLOCKS_shift := 1
SKEW_CLOCKS_capture := 1
skew_limits = SKEW_LIMIT=$(SKEW_LIMIT) SKEW_TCK_SCAN_LIMIT=$(SKEW_TCK_SCAN_LIMIT) SKEW_SCAN_MUXES='$(SCAN_CLOCK_MUXES)' \
  SKEW_MEAN_LIMITS="$${mean_limits:-$(SKEW_MEAN_LIMITS)}"
skew_run = SKEW_DB=$(1) SKEW_SPEF=$(2) SKEW_MODE=$(4) SKEW_CORNER=$(call corner_name,$(5)) $(skew_limits) \
  SKEW_OUT=$(3)/$(4)_$(5).tsv LIB_FILES='$(call corner_libs,$(5))' PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init scripts/clock_skew.tcl > $(3)/$(4)_$(5).log 2>&1
# Each session must end with a verdict for every clock of its mode; a crash
# or a missing line fails.
clock_skew = mkdir -p $(3) && status=0; \
  $(foreach mode,$(SKEW_MODES),$(foreach corner,$(SKEW_CORNERS),\
    { $(call skew_run,$(1),$(2),$(3),$(mode),$(corner)) || status=1; \
      grep -h -E '^(PASS|FAIL|  (gated|part) )' $(3)/$(mode)_$(corner).log; \
      [ $$(grep -c '^PASS skew $(mode) ' $(3)/$(mode)_$(corner).log) -eq $(or $(SKEW_CLOCKS_$(mode)),none) ] || status=1; };)) \
  [ $$status -eq 0 ]

clock-skew: $(STAMPS)/final.done
	@$(call clock_skew,$(BUILD)/final/6_final.odb,$(BUILD)/final/6_final.spef,$(SKEW_DIR))

# The check must fail, with a skew verdict, on two routed copies. In the
# first the busiest clk_core leaf has an extra buffer ahead of its
# registers, which fails clk_core in func and tck in capture, where tck
# drives the same leaf. In the second LVT twins of repeaters in the TAP's
# branch of tck put the spread of tck at SS between the two limits, so
# shift and capture fail there on the scan modes' limit alone, with the TAP
# as the part of the latest pin. The mean's window must fail on the routed
# layout itself once it ends 0.1 ps under the measured mean, and once it
# starts 0.1 ps over it.
clock-skew-bad: $(STAMPS)/final.done
	rm -rf $(SKEW_DIR)/bad $(SKEW_DIR)/bad_tap && mkdir -p $(SKEW_DIR)/bad $(SKEW_DIR)/bad_tap
	SKEW_DB=$(BUILD)/final/6_final.odb LIB_FILES='$(call corner_libs,ss)' RULES_FILE=$(RCX_RULES) BAD_DIR=$(SKEW_DIR)/bad \
	  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init tests/cases/bad_skew.tcl > $(SKEW_DIR)/bad/write.log 2>&1
	@if { $(call clock_skew,$(SKEW_DIR)/bad/bad_skew.odb,$(SKEW_DIR)/bad/bad_skew.spef,$(SKEW_DIR)/bad/check); } \
	    > $(SKEW_DIR)/bad/check.log 2>&1; then \
	  echo "clock-skew passed a copy with a late leaf"; exit 1; \
	elif grep -q '^FAIL skew func [SF]* clk_core' $(SKEW_DIR)/bad/check.log && \
	    grep -q '^FAIL skew capture [SF]* tck' $(SKEW_DIR)/bad/check.log; then \
	  echo "clock-skew fails on a copy with a late leaf:"; \
	  grep -m1 '^FAIL skew func' $(SKEW_DIR)/bad/check.log; grep -m1 '^FAIL skew capture' $(SKEW_DIR)/bad/check.log; \
	else echo "clock-skew failed without a skew verdict on clk_core in func and tck in capture, see $(SKEW_DIR)/bad/check.log"; exit 1; fi
	SKEW_DB=$(BUILD)/final/6_final.odb SKEW_SPEF=$(BUILD)/final/6_final.spef LIB_FILES='$(call corner_libs,ss)' \
	  BAD_DIR=$(SKEW_DIR)/bad_tap $(skew_limits) \
	  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init tests/cases/bad_skew_tap.tcl > $(SKEW_DIR)/bad_tap/write.log 2>&1
	@grep '^bad_skew_tap:' $(SKEW_DIR)/bad_tap/write.log | tail -n 1
	@if { $(call clock_skew,$(SKEW_DIR)/bad_tap/bad_skew_tap.odb,$(SKEW_DIR)/bad_tap/bad_skew_tap.spef,$(SKEW_DIR)/bad_tap/check); } \
	    > $(SKEW_DIR)/bad_tap/check.log 2>&1; then \
	  echo "clock-skew passed a copy with a late TAP branch"; exit 1; \
	fi; \
	for mode in shift capture; do \
	  line=$$(grep -m1 "^FAIL skew $$mode SS tck: .*(TAP part)$$" $(SKEW_DIR)/bad_tap/check.log); \
	  spread=$$(sed -n 's/.* spread \([0-9.]*\) ps (limit $(SKEW_TCK_SCAN_LIMIT)).*/\1/p' <<< "$$line"); \
	  if [ -z "$$spread" ] || ! awk -v spread=$$spread 'BEGIN { exit !(spread > $(SKEW_TCK_SCAN_LIMIT) && spread <= $(SKEW_LIMIT)) }'; then \
	    echo "clock-skew gave no verdict on tck in $$mode at SS between $(SKEW_TCK_SCAN_LIMIT) and $(SKEW_LIMIT) ps with the TAP latest, see $(SKEW_DIR)/bad_tap/check.log"; exit 1; \
	  fi; \
	  echo "clock-skew fails on a copy with a late TAP branch: $$line"; \
	done
	@rm -rf $(SKEW_DIR)/bad_mean && mkdir -p $(SKEW_DIR)/bad_mean && \
	$(call skew_run,$(BUILD)/final/6_final.odb,$(BUILD)/final/6_final.spef,$(SKEW_DIR)/bad_mean,func,ss) || true; \
	mean=$$(sed -n 's/^[A-Z]* mean func SS clk_core: \([0-9.]*\) ps.*/\1/p' $(SKEW_DIR)/bad_mean/func_ss.log); \
	if [ -z "$$mean" ]; then echo "clock-skew gave no mean clk_core arrival in func at SS, see $(SKEW_DIR)/bad_mean/func_ss.log"; exit 1; fi; \
	mv $(SKEW_DIR)/bad_mean/func_ss.log $(SKEW_DIR)/bad_mean/measured.log; \
	for window in "0:$$(awk -v mean=$$mean 'BEGIN { printf "%.1f", mean - 0.1 }')" \
	    "$$(awk -v mean=$$mean 'BEGIN { printf "%.1f", mean + 0.1 }'):1000"; do \
	  mean_limits=func:SS:clk_core:$$window; \
	  if $(call skew_run,$(BUILD)/final/6_final.odb,$(BUILD)/final/6_final.spef,$(SKEW_DIR)/bad_mean,func,ss); then \
	    echo "clock-skew passed a mean of $$mean ps in the window $$window"; exit 1; \
	  elif grep -q '^FAIL mean func SS clk_core' $(SKEW_DIR)/bad_mean/func_ss.log; then \
	    echo "clock-skew fails on the mean outside its window: $$(grep '^FAIL mean' $(SKEW_DIR)/bad_mean/func_ss.log)"; \
	  else echo "clock-skew failed without a mean verdict, see $(SKEW_DIR)/bad_mean/func_ss.log"; exit 1; fi; \
	done
.PHONY: clock-skew clock-skew-bad

# Every cell with an input on a clock net, by master, on the routed database.
# The kit cells that the RTL places there (clock gates, scan clock muxes) are
# listed by name, and every buffer or inverter that the flow inserts must be
# an SLVT cell of the family that the clock tree settings name.
CELLS_DIR ?= $(BUILD)/clock-cells
CLOCK_FAMILY ?= $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/cts.mk --eval 'clock-family: ; @echo $$(CLOCK_FAMILY)' clock-family)
TREE_CELL_LIMIT := 1000
# $(1) database, $(2) log and table without their suffix, $(3) most inserted cells
clock_cells = CELLS_DB=$(1) CELLS_OUT=$(2).tsv CELLS_LIMIT=$(3) CELLS_FAMILY='$(CLOCK_FAMILY)' \
  CELLS_MUXES='$(SCAN_CLOCK_MUXES)' CELLS_RTL='$(RTL)' LIB_FILES='$(call corner_libs,ss)' \
  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init scripts/clock_cells.tcl > $(2).log 2>&1
cells_report = grep -v -E '^(read |generated-by|\[INFO)' $(1).log

clock-cells: $(STAMPS)/final.done
	@mkdir -p $(CELLS_DIR)
	@status=0; $(call clock_cells,$(BUILD)/final/6_final.odb,$(CELLS_DIR)/cells,$(TREE_CELL_LIMIT)) || status=1; \
	$(call cells_report,$(CELLS_DIR)/cells); \
	[ $$status -eq 0 ] && grep -q '^PASS clock-cells:' $(CELLS_DIR)/cells.log

# The check must fail on a routed copy with one tree buffer swapped to its
# LVT twin, naming that buffer, and on the count of the routed database with
# its limit one below that count, while the count itself passes.
clock-cells-bad: $(STAMPS)/final.done
	rm -rf $(CELLS_DIR)/bad && mkdir -p $(CELLS_DIR)/bad
	CELLS_DB=$(BUILD)/final/6_final.odb CELLS_FAMILY='$(CLOCK_FAMILY)' BAD_DIR=$(CELLS_DIR)/bad \
	  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init tests/cases/bad_clock_cells.tcl > $(CELLS_DIR)/bad/write.log 2>&1
	@$(call clock_cells,$(BUILD)/final/6_final.odb,$(CELLS_DIR)/bad/routed,$(TREE_CELL_LIMIT)); \
	read buffer twin <<< "$$(sed -n 's/^bad_clock_cells: swapped \([^ ]*\) to \([^ ]*\)$$/\1 \2/p' $(CELLS_DIR)/bad/write.log)"; \
	if [ -z "$$twin" ]; then echo "no tree buffer was swapped, see $(CELLS_DIR)/bad/write.log"; exit 1; fi; \
	if grep -qF "FAIL clock-cells: $$buffer (" $(CELLS_DIR)/bad/routed.log; then \
	  echo "$$buffer fails already in the routed database, see $(CELLS_DIR)/bad/routed.log"; exit 1; fi; \
	if $(call clock_cells,$(CELLS_DIR)/bad/bad_clock_cells.odb,$(CELLS_DIR)/bad/lvt,$(TREE_CELL_LIMIT)); then \
	  echo "clock-cells passed a copy with $$buffer as $$twin"; exit 1; \
	elif grep -F "FAIL clock-cells: $$buffer ($$twin) " $(CELLS_DIR)/bad/lvt.log | grep -q 'LVT, not SLVT'; then \
	  echo "clock-cells fails on a copy with an LVT tree buffer: $$(grep -F "FAIL clock-cells: $$buffer (" $(CELLS_DIR)/bad/lvt.log)"; \
	else echo "clock-cells failed without naming $$buffer as LVT, see $(CELLS_DIR)/bad/lvt.log"; exit 1; fi
	@count=$$(sed -n 's/^[A-Z]* clock-cells count: \([0-9]*\) .*/\1/p' $(CELLS_DIR)/bad/routed.log); \
	if [ -z "$$count" ]; then echo "clock-cells gave no count, see $(CELLS_DIR)/bad/routed.log"; exit 1; fi; \
	$(call clock_cells,$(BUILD)/final/6_final.odb,$(CELLS_DIR)/bad/at_count,$$count); \
	if $(call clock_cells,$(BUILD)/final/6_final.odb,$(CELLS_DIR)/bad/below_count,$$((count - 1))); then \
	  echo "clock-cells passed $$count tree cells against a limit of $$((count - 1))"; exit 1; \
	elif grep -q "^PASS clock-cells count: $$count .* at most $$count$$" $(CELLS_DIR)/bad/at_count.log && \
	    grep -q "^FAIL clock-cells count: $$count .* at most $$((count - 1))$$" $(CELLS_DIR)/bad/below_count.log; then \
	  echo "clock-cells fails on the count: $$(grep '^FAIL clock-cells count' $(CELLS_DIR)/bad/below_count.log)"; \
	else echo "clock-cells gave no count verdict at and below $$count, see $(CELLS_DIR)/bad"; exit 1; fi
.PHONY: clock-cells clock-cells-bad

# Latest arrival of scan_en at a scan-enable pin after its port, at SS and
# FF on the routed layout, in the flow's constraints (a measurement, no limit)
scan-en-settle: $(STAMPS)/final.done
	@$(foreach corner,ss ff,SETTLE_DB=$(BUILD)/final/6_final.odb SETTLE_SPEF=$(BUILD)/final/6_final.spef \
	  SETTLE_CORNER=$(call corner_name,$(corner)) LIB_FILES='$(call corner_libs,$(corner))' \
	  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init scripts/scan_en_settle.tcl \
	  > $(BUILD)/final/scan_en_settle_$(corner).log 2>&1; \
	  grep -h '^scan_en settles\|^FAIL' $(BUILD)/final/scan_en_settle_$(corner).log && \
	  grep -q '^scan_en settles' $(BUILD)/final/scan_en_settle_$(corner).log || exit 1;)
.PHONY: scan-en-settle

# Worst setup and hold of the paths from the BIST select register, at SS and
# FF in mbist, where the select is free, on the routed layout with sign-off's
# parasitics, each corner in a session of its own. The bad twin reads mbist
# with the select held at 1, as in func, and must find no path to time.
SELECT_DIR ?= $(BUILD)/bist-select
SELECT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SELECT_SDC ?= constraints/mbist.sdc
select_run = SELECT_LAYOUT=$(BUILD)/final/6_final.odb SELECT_SPEF=$(SELECT_SPEF_DIR)/$(call corner_name,$(2)).spef \
  SELECT_CORNER=$(call corner_name,$(2)) SELECT_SDC=$(3) LIB_FILES='$(call corner_libs,$(2))' \
  $(OPENROAD_EXE) -threads 4 -no_splash -exit -no_init scripts/bist_select.tcl > $(1)/$(2).log 2>&1
bist-select: $(STAMPS)/final.done
	@mkdir -p $(SELECT_DIR)
	@$(foreach corner,ss ff,$(call select_run,$(SELECT_DIR),$(corner),$(SELECT_SDC)) || \
	  { grep -h '^FAIL' $(SELECT_DIR)/$(corner).log || echo "FAIL bist-select: no verdict, see $(SELECT_DIR)/$(corner).log"; exit 1; }; \
	  grep -h '^bist-select' $(SELECT_DIR)/$(corner).log;)
bist-select-bad: $(STAMPS)/final.done
	@mkdir -p $(SELECT_DIR)/bad
	@sed 's|^# The BIST select is left free.*|set_case_analysis 1 [get_pins {u_mbist.bist_sel*/QN}]\n&|' $(SELECT_SDC) \
	  > $(SELECT_DIR)/bad/held.sdc
	@grep -q '^set_case_analysis 1 .*bist_sel' $(SELECT_DIR)/bad/held.sdc || \
	  { echo "FAIL bist-select-bad: the held copy of $(SELECT_SDC) holds nothing"; exit 1; }
	@if $(call select_run,$(SELECT_DIR)/bad,ss,$(SELECT_DIR)/bad/held.sdc); then \
	  echo "bist-select passed with the select held at 1"; exit 1; \
	elif grep -q '^FAIL bist-select setup SS: no timed path' $(SELECT_DIR)/bad/ss.log; then \
	  echo "bist-select fails with the select held: $$(grep -m1 '^FAIL' $(SELECT_DIR)/bad/ss.log)"; \
	else echo "bist-select failed without the no-path verdict, see $(SELECT_DIR)/bad/ss.log"; exit 1; fi
.PHONY: bist-select bist-select-bad

# Setup endpoints under the 4K144 part's bar (+38 ps) at SS in func and
# mbist, by class, with the cells and wire of each class's worst path, on a
# routed layout and its parasitics; the same on any part, layout or bar
CLASSES_LAYOUT ?= $(BUILD)/final/6_final.odb
CLASSES_SPEF ?= $(BUILD)/final/6_final.spef
CLASSES_DIR ?= $(BUILD)/timing-classes
CLASSES_DEF ?= $(BUILD)/final/$(TOP).def
CLASSES_PNG ?= $(CLASSES_DIR)/slack.png
timing_classes_run = CLASSES_LAYOUT=$(1) CLASSES_SPEF=$(2) CLASSES_MODE=$(4) CLASSES_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD_EXE) -exit -no_init -threads 4 -no_splash scripts/timing_classes.tcl > $(3)/$(4).log 2>&1
timing-classes:
	@mkdir -p $(CLASSES_DIR)
	@for mode in func mbist; do \
	  $(call timing_classes_run,$(CLASSES_LAYOUT),$(CLASSES_SPEF),$(CLASSES_DIR),$$mode) || \
	    { echo "FAIL timing-classes: no table in $$mode, see $(CLASSES_DIR)/$$mode.log"; exit 1; }; \
	done
	python3 scripts/timing_classes.py $(CLASSES_DIR)/func.tsv $(CLASSES_DIR)/mbist.tsv > $(CLASSES_DIR)/classes.rst
	@grep -m2 '^Worst setup slack' $(CLASSES_DIR)/classes.rst

# picture of those endpoints by slack over the unit map
slack-picture: $(CLASSES_DIR)/func.tsv
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/slack_picture.py $(CLASSES_DEF) $(CLASSES_PNG) \
	  $(CLASSES_DIR)/func.tsv $(CLASSES_DIR)/mbist.tsv
$(CLASSES_DIR)/func.tsv:
	$(MAKE) --no-print-directory timing-classes

# The table must fail on a copy with one slack that does not parse and on one
# with an endpoint that no class takes. The copies come from a table of its
# own with the bar at 400 ps, so that a layout with no endpoint under the
# part's bar still gives rows to break.
CLASSES_BAD_BAR := 400
timing-classes-bad:
	@rm -rf $(CLASSES_DIR)/bad && mkdir -p $(CLASSES_DIR)/bad
	@CLASSES_BAR=$(CLASSES_BAD_BAR) $(call timing_classes_run,$(CLASSES_LAYOUT),$(CLASSES_SPEF),$(CLASSES_DIR)/bad,func) || \
	  { echo "FAIL timing-classes: no table at $(CLASSES_BAD_BAR) ps, see $(CLASSES_DIR)/bad/func.log"; exit 1; }
	@rows=$$(grep -vc '^#' $(CLASSES_DIR)/bad/func.tsv); [ $$rows -ge 3 ] || \
	  { echo "FAIL timing-classes: $$rows rows at $(CLASSES_BAD_BAR) ps, too few to break"; exit 1; }
	@awk -F'\t' -v OFS='\t' '!/^#/ && ++row == 2 { $$3 = "none" } { print }' $(CLASSES_DIR)/bad/func.tsv \
	  > $(CLASSES_DIR)/bad/unparsed.tsv
	@awk -F'\t' -v OFS='\t' '!/^#/ && ++row == 2 { $$1 = "u_nowhere.flop$$_DFF_P_/D"; $$2 = "u_nowhere.start$$_DFF_P_/QN" } { print }' \
	  $(CLASSES_DIR)/bad/func.tsv > $(CLASSES_DIR)/bad/unclassed.tsv
	@for case in unparsed:'a number does not parse' unclassed:'no class for'; do \
	  name=$${case%%:*}; verdict=$${case#*:}; \
	  if python3 scripts/timing_classes.py $(CLASSES_DIR)/bad/$$name.tsv > $(CLASSES_DIR)/bad/$$name.txt; then \
	    echo "timing-classes passed the $$name copy"; exit 1; \
	  elif grep -q "^FAIL timing-classes: .*$$verdict" $(CLASSES_DIR)/bad/$$name.txt; then \
	    echo "timing-classes fails on the $$name copy: $$(grep -m1 '^FAIL' $(CLASSES_DIR)/bad/$$name.txt)"; \
	  else echo "timing-classes failed the $$name copy without its verdict, see $(CLASSES_DIR)/bad/$$name.txt"; exit 1; fi; \
	done
.PHONY: timing-classes timing-classes-bad slack-picture

# The release from a clean checkout, part by part: the layout to GDS, the
# sign-off command at the part's level (SIGNOFF_ARGS=--release for a
# release), the project's own checks and the hand-off views. Every check
# runs whatever failed before it.
OWN_CHECKS := check-routed check-routed-bad scan-sim scan-sim-bad capture-sim capture-sim-bad reset-sim reset-sim-bad ir-map ir-map-bad \
  clock-skew clock-skew-bad clock-cells clock-cells-bad hold-classes hold-classes-bad gated-share gated-share-bad power-table power-table-bad \
  views views-bad equiv-release equiv-release-bad revision-cells revision-cells-bad spare-coverage spare-coverage-bad clock-m7 clock-m7-bad \
  check-part check-part-bad gating-sim gating-sim-bad timing-classes timing-classes-bad bist-select bist-select-bad
# the layout checks that CI runs on the placement take the routed layout here
ROUTED_CHECK_DEFS = REVISION_DEF=$(ROUTED_DEF) SPARE_DEF=$(ROUTED_DEF)
SIGNOFF_ARGS ?=
signoff_verdict = grep -h '^SIGNOFF' build/signoff/$(1).log 2>/dev/null || echo 'no verdict'

signoff-part: $(STAMPS)/final.done
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $(PART) $$check"; \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) $(ROUTED_CHECK_DEFS) || { echo "FAIL $(PART) $$check"; status=1; }; \
	done; \
	echo "$(LEVEL): $$($(call signoff_verdict,$(LEVEL)))"; \
	exit $$status

signoff:
	@status=0; \
	for part in $(PARTS); do \
	  $(MAKE) --no-print-directory signoff-part PART=$$part THREADS=$(THREADS) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	done; \
	$(foreach part,$(PARTS),echo "$(LEVEL_$(part)): $$($(call signoff_verdict,$(LEVEL_$(part))))";) \
	exit $$status
.PHONY: signoff signoff-part

# the project's test command
test:
	THREADS=$(THREADS) scripts/run_tests.sh

# testbench runs on the RTL, as design.json lists them, with the simulation
# models of the macro and of the kit cells that the RTL places
SIM_MODELS ?= $(wildcard rtl/sim/*.sv)
SIM_TESTS ?= $(patsubst +test=%,%,$(filter +test=%,$(call json,d["bench"]["plusargs"])))
SIM_SEED ?= 1
sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(addprefix +incdir+,$(BENCH_INC)) $(RTL) $(SIM_MODELS) $(BENCH) \
	  > $(BUILD)/sim/files.f
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  $(call sim_run,$(BUILD)/sim/files.f,$(BENCH_TOP),$(SIM_SEED),+test=$$test +period_ns=$(CORE_PERIOD_NS)) \
	    > $(BUILD)/sim/$$test.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(BUILD)/sim/$$test.log; then \
	    passed=$$((passed + 1)); echo "pass $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test, see $(BUILD)/sim/$$test.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The committed vector case must be what the model's generator writes, and
# the compare must fail on a copy with one record word changed.
VECTORS := tests/cases/model_vectors_1_1.hex
VECTORS_DIR := $(BUILD)/vectors
VECTORS_CHECKED ?= $(VECTORS)
vectors:
	@mkdir -p $(VECTORS_DIR)
	python3 model/gen_vectors.py $(VECTORS_DIR)/model_vectors.hex
	@cmp -s $(VECTORS_DIR)/model_vectors.hex $(VECTORS_CHECKED) || \
	  { echo "$(VECTORS_CHECKED) is not what the generator writes"; false; }
	@echo "$(VECTORS_CHECKED) is what the generator writes"

vectors-bad:
	@mkdir -p $(VECTORS_DIR)
	sed '$$ y/0123456789abcdef/123456789abcdef0/' $(VECTORS) > $(VECTORS_DIR)/spoiled.hex
	@if $(MAKE) --no-print-directory vectors VECTORS_CHECKED=$(VECTORS_DIR)/spoiled.hex \
	    > $(VECTORS_DIR)/spoiled.log 2>&1; then \
	  echo "vectors passed a spoiled vector file"; exit 1; \
	else echo "vectors fails on a spoiled vector file: $$(grep -m1 'is not what' $(VECTORS_DIR)/spoiled.log)"; fi

# The tie cases must fail on two wrong rules: one that reads the rate
# controller's live deltas, which move on before block 15 is decided, and
# one whose block 0 reads the previous superblock's captured values.
BENCH_BAD := $(BUILD)/bench-bad
BENCH_BAD_CASES := tie_live:captured tie_block0:ties
bench-bad:
	@rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	@count=0; for item in $(BENCH_BAD_CASES); do count=$$((count + 1)); \
	  name=$${item%%:*}; run=$${item#*:}; copy=$(BENCH_BAD)/$$name; \
	  mkdir -p $$copy && cp -r rtl $$copy/ && \
	  patch -p1 -s -d $$copy < tests/cases/bad_$$name.patch || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + path for path in d["files"]]; json.dump(d, sys.stdout)' \
	    $(DESIGN_JSON) $$copy > $$copy/design.json; \
	  if $(MAKE) --no-print-directory sim DESIGN_JSON=$$copy/design.json BUILD=$$copy SIM_TESTS=$$run > $$copy/sim.txt 2>&1; then \
	    echo "run $$run passed the rule of bad_$$name.patch"; exit 1; \
	  else echo "run $$run fails the rule of bad_$$name.patch: $$(grep -h -m1 '^ERROR' $$copy/sim/$$run.log)"; fi; \
	done; [ $$count -eq 2 ]
.PHONY: vectors vectors-bad bench-bad

# Share of the flops behind a clock gate, by unit, in the synthesized
# netlist; it must fail on a copy whose gated flops take the free clock.
GATED_NETLIST ?= $(BUILD)/synth/$(TOP).v
gated-share: $(STAMPS)/synth.done
	python3 scripts/gated_share.py $(GATED_NETLIST)

gated-share-bad: $(STAMPS)/synth.done
	@mkdir -p $(BUILD)/gated-bad
	python3 tests/cases/bad_gated_share.py $(GATED_NETLIST) $(BUILD)/gated-bad/bypassed.v
	@if python3 scripts/gated_share.py $(BUILD)/gated-bad/bypassed.v > $(BUILD)/gated-bad/share.txt; then \
	  echo "gated-share passed a netlist with its gates bypassed"; exit 1; \
	else echo "gated-share fails on a netlist with its gates bypassed: $$(grep '^FAIL' $(BUILD)/gated-bad/share.txt)"; fi
.PHONY: gated-share gated-share-bad

# Power of a sign-off run by unit and class, beside an earlier run when there
# is one. The class totals must agree with the run's report within 1%.
# Release 1.1's figures come from its power sign-off (R6), rebuilt at d67bb6b
# and copied with its final netlist under build/keep/.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(BUILD)/final/$(TOP).v
POWER_BEFORE ?= build/keep/r6_signoff
POWER_BEFORE_NETLIST ?= build/keep/r6_final/$(TOP).v
POWER_BAD_DIR ?= $(BUILD)/power-bad
power_table = python3 scripts/power_table.py $(1) --netlist $(2)
power-table:
	@if [ -n "$(POWER_BEFORE)" ] && [ -d "$(POWER_BEFORE)" ]; then \
	  $(call power_table,$(POWER_RUN),$(POWER_NETLIST)) --before $(POWER_BEFORE) --before-netlist $(POWER_BEFORE_NETLIST); \
	else \
	  echo "no earlier run at POWER_BEFORE='$(POWER_BEFORE)', so $(POWER_RUN) stands alone"; \
	  $(call power_table,$(POWER_RUN),$(POWER_NETLIST)); \
	fi

# the agreement must fail on a copy whose clock buffers lost their switching power
power-table-bad:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	python3 tests/cases/bad_power.py $(POWER_RUN) $(POWER_BAD_DIR)/run
	@if $(call power_table,$(POWER_BAD_DIR)/run,$(POWER_NETLIST)) > $(POWER_BAD_DIR)/table.txt 2>&1; then \
	  echo "power-table passed a table whose clock buffers lost their switching power"; exit 1; \
	elif grep -q '^FAIL .*: clock ' $(POWER_BAD_DIR)/table.txt; then \
	  echo "power-table fails on it: $$(grep -m1 '^FAIL' $(POWER_BAD_DIR)/table.txt)"; \
	else echo "power-table failed without a class verdict, see $(POWER_BAD_DIR)/table.txt"; exit 1; fi
.PHONY: power-table power-table-bad

# picture of the cells by unit for the README, with the SRAM row and M7 bands
LAYOUT_DEF ?= $(BUILD)/final/$(TOP).def
UNIT_PNG ?= runs/units.png
unit-picture:
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/unit_picture.py $(LAYOUT_DEF) $(UNIT_PNG)
.PHONY: unit-picture

# Picture of the spare groups over the unit map, with the spares that a
# metal-only change used. Release 1.6.1's change is built at its own commit
# (d93da10), whose make eco leaves its layout and report under build/eco/.
SPARES_DEF ?= build/eco/final/$(TOP).def
SPARES_REPORT ?= build/eco/layout/1_change.rpt
SPARES_PNG ?= runs/spares.png
spares-picture:
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/spares_picture.py $(SPARES_DEF) $(SPARES_REPORT) $(SPARES_PNG)
.PHONY: spares-picture

# picture of the routed clock nets by level in each tree, with the tck trunk,
# its two delay chains, the clock pins and the scan clock muxes
CLOCK_TREE_PNG ?= runs/clock_tree.png
clock-tree-picture:
	FLOW_HOME=$(FLOW_HOME) $(or $(PYTHON_EXE),python3) scripts/clock_tree_picture.py $(LAYOUT_DEF) $(CLOCK_TREE_PNG)
.PHONY: clock-tree-picture

# Directed runs of the clock gating and of the register reads right after a
# write, in a testbench of their own beside the locked one, on the RTL that
# design.json lists
GATING_BENCH := tb/saq_tb_pkg.sv tb/gating_tb.sv
GATING_TESTS ?= short_reset hreset core_reset bist_frame second_commit bist_stuck commit_core_reset commit_reset_retake \
  stats_hreset_frame read_after_write
gating-sim:
	@$(MAKE) --no-print-directory sim BUILD=$(BUILD)/gating BENCH='$(GATING_BENCH)' BENCH_TOP=gating_tb \
	  SIM_TESTS='$(GATING_TESTS)'

# Each patch breaks one enable, or applies one mutant that outlived the locked
# bench, in a copy of rtl/, and the run named beside it must end in BENCH FAIL
# there. A crash or a missing verdict is no detection.
GATING_BAD := $(BUILD)/gating-bad
GATING_BAD_RTL ?= rtl
GATING_BAD_PATCHES ?= tests/cases
GATING_BAD_CASES ?= bad_gate_stats_hresetn:hreset bad_gate_restart_settle:short_reset bad_gate_sums_core_reset:core_reset \
  bad_gate_bist_port:bist_frame mutant_bank_bist_data:bist_stuck mutant_ratectl_next_configuration:second_commit \
  bad_gate_commit_core_reset:commit_core_reset bad_gate_commit_retake:commit_reset_retake bad_gate_stats_frozen:stats_hreset_frame \
  mutant_ahb_regs_delta_min:read_after_write
gating-sim-bad:
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)
	@count=0; for item in $(GATING_BAD_CASES); do count=$$((count + 1)); \
	  name=$${item%%:*}; run=$${item#*:}; copy=$(abspath $(GATING_BAD))/$$name; \
	  mkdir -p $$copy && cp -r $(GATING_BAD_RTL) $$copy/rtl && \
	  patch -p1 -s -d $$copy < $(GATING_BAD_PATCHES)/$$name.patch || exit 1; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + path for path in d["files"]]; json.dump(d, sys.stdout)' \
	    $(DESIGN_JSON) $$copy > $$copy/design.json; \
	  $(MAKE) --no-print-directory gating-sim DESIGN_JSON=$$copy/design.json BUILD=$$copy GATING_TESTS=$$run \
	    > $$copy/sim.txt 2>&1; \
	  log=$$copy/gating/sim/$$run.log; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    echo "run $$run fails on $$name.patch: $$(grep -h -m1 '^ERROR' $$log)"; \
	  else echo "run $$run gave no BENCH FAIL on $$name.patch, see $$log"; exit 1; fi; \
	done; \
	patches=$$(ls $(GATING_BAD_PATCHES)/bad_gate_*.patch $(GATING_BAD_PATCHES)/mutant_*.patch | wc -l); \
	[ $$count -gt 0 ] && [ $$count -eq $$patches ] || \
	  { echo "$$patches patches in $(GATING_BAD_PATCHES) against $$count cases listed"; false; }
.PHONY: gating-sim gating-sim-bad

clean:
	rm -rf $(BUILD)
