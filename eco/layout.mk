# Metal-only ECO: spare cells of the routed layout reconnected, the touched
# nets rerouted, and the final stage run again; no cell is added, removed,
# moved or resized

ECO_LAYOUT := $(ECO)/layout
ECO_FINAL := $(ECO)/final
ECO_VIEWS := build/views/eco
ECO_FILES = eco/layout.mk eco/common.tcl $(FLOW_BASE)

# Revision values of the patched copy, from its ID literals
id_field = $(shell python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  value = int(re.search(sys.argv[2] + r"\s*=\s*32.h([0-9A-Fa-f_]+)", text).group(1).replace("_", ""), 16); \
  print((value >> int(sys.argv[3])) & 15)' $(1) $(2) $(3))
ECO_METAL_REVISION = $(call id_field,$(ECO_SRC)/rtl/saq_ahb_regs.sv,ID_VALUE,12)
ECO_VERSION = $(call id_field,$(ECO_SRC)/rtl/saq_tap.sv,IDCODE,28)

# One step of the ECO in the router: $(1) script, $(2) database read,
# $(3) database written, $(4) lists of the database whose nets are compared
# for rerouting
eco_run = ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_REFERENCE=$(4) \
  ECO_METAL_REVISION=$(ECO_METAL_REVISION) ECO_VERSION=$(ECO_VERSION) \
  $(call orfs,$(ECO_LAYOUT)) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(3))

.PHONY: eco eco-change eco-route eco-views eco-check-routed eco-ir-map eco-revision-cells eco-spare-coverage

# 1: the new logic on the nearest free spares, and the revision bits moved
eco-change: $(ECO_STAMPS)/change.done
$(ECO_STAMPS)/change.digest: $(ECO_STAMPS)/src.done $(STAMPS)/route.done FORCE
	$(call digest,$(BUILD)/route/routed.def $(ECO_SRC)/rtl/saq_ahb_regs.sv $(ECO_SRC)/rtl/saq_tap.sv eco/change.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/change.done: $(ECO_STAMPS)/change.digest
	@$(unchanged) || { rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT) && \
	  cp $(BUILD)/route/5_route.odb $(ECO_LAYOUT)/0_start.odb && \
	  cp $(BUILD)/route/5_route.sdc $(ECO_LAYOUT)/0_start.sdc && \
	  $(call eco_run,change,0_start.odb,1_change.odb) && cp $< $@; }

# 2: incremental global route of the touched nets, then detailed route
eco-route: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/route.digest: $(ECO_STAMPS)/change.done FORCE
	$(call digest,$(ECO_LAYOUT)/1_change.odb eco/route.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.digest
	@$(unchanged) || { $(call eco_run,route,1_change.odb,2_route.odb,0_start) && \
	  $(call write_def,$(ECO_LAYOUT)/2_route.odb,$(ECO_LAYOUT)/2_route.def) && cp $< $@; }

# 3: reports, abstract and GDS by the flow's final stage, and the timing of
# the new paths; the patched synthesis comes first, since sign-off's equiv
# of the ECO level compares with it
eco: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/final.digest: $(ECO_STAMPS)/route.done $(ECO_STAMPS)/synth.done FORCE
	$(call digest,$(ECO_LAYOUT)/2_route.def $(FINAL_FILES) eco/timing.tcl,$(DONT_USE) $(OPENROAD_EXE))
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.digest
	@$(unchanged) || { rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL) && \
	  cp $(ECO_LAYOUT)/2_route.odb $(ECO_FINAL)/5_route.odb && \
	  cp $(ECO_LAYOUT)/0_start.sdc $(ECO_FINAL)/5_route.sdc && \
	  $(call orfs,$(ECO_FINAL)) do-finish do-gds && \
	  $(call sdc_clean,$(ECO_FINAL)) && \
	  cp $(ECO_FINAL)/6_final.def $(ECO_FINAL)/$(TOP).def && \
	  cp $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/$(TOP).gds && \
	  cp $(ECO_FINAL)/6_final.v $(ECO_FINAL)/$(TOP).v && \
	  cp $(BUILD)/final/scan_chains.txt $(ECO_FINAL)/ && \
	  $(call orfs,$(ECO_FINAL)) run RUN_SCRIPT=$(CURDIR)/eco/timing.tcl RUN_LOG_NAME_STEM=3_timing && \
	  cp $< $@; }

# hand-off views of the ECO layout, written and checked as the release's
eco-views: $(ECO_STAMPS)/final.done
	@$(MAKE) --no-print-directory views VIEWS=$(ECO_VIEWS) FINAL=$(ECO_FINAL) FINAL_DONE=$(ECO_STAMPS)/final.done

# floorplan, pin, Vt and M7 targets, and the clock nets off M7, on the ECO layout
eco-check-routed: $(ECO_STAMPS)/final.done
	@$(MAKE) --no-print-directory check-routed clock-m7 ROUTED_DEF=$(ECO_FINAL)/$(TOP).def

# equivalence of the final netlist with the patched RTL, in functional mode;
# the scan outputs that stitching added are left out of both
.PHONY: eco-equiv-layout
eco-equiv-layout: $(ECO_STAMPS)/equiv-layout.done
$(ECO_STAMPS)/equiv-layout.digest: $(ECO_STAMPS)/final.done FORCE
	$(call digest,$(ECO_RTL) $(ECO_FINAL)/$(TOP).v $(EQUIV_JOB),$(SLOW_LIBS) $(EQUIV_WALL_S))
$(ECO_STAMPS)/equiv-layout.done: $(ECO_STAMPS)/equiv-layout.digest
	@$(unchanged) || { rm -rf $(ECO_LAYOUT)/equiv && mkdir -p $(ECO_LAYOUT)/equiv/in && \
	  $(call reference_run,$(ECO_LAYOUT)/equiv/in/ref.v,$(ECO_RTL),scan_out) && \
	  python3 scripts/drop_port.py scan_out < $(ECO_FINAL)/$(TOP).v > $(ECO_LAYOUT)/equiv/in/netlist.v && \
	  cp -r $(ECO)/synth/stages $(ECO_LAYOUT)/equiv/in/stages && \
	  $(equiv_job) > $(ECO_LAYOUT)/equiv/job.yaml && \
	  ( $(call equiv_run,$(ECO_LAYOUT)/equiv) ) 2>&1 | tee $(ECO_LAYOUT)/equiv/run.log && \
	  cp $< $@; }

# IR map of the ECO layout, from its sign-off run
eco-ir-map: $(ECO_STAMPS)/final.done
	@$(MAKE) --no-print-directory ir-map SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) ROUTED_DEF=$(ECO_FINAL)/$(TOP).def IR_DIR=$(ECO)/ir-map

# the revision bits as the patched IDs name them, and the spares left
eco-revision-cells: $(ECO_STAMPS)/final.done
	@$(MAKE) --no-print-directory revision-cells REVISION_DEF=$(ECO_FINAL)/$(TOP).def \
	  REVISION_EXPECT="id=$(ECO_METAL_REVISION) version=$(ECO_VERSION)"

eco-spare-coverage: $(ECO_STAMPS)/final.done
	@$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(ECO_FINAL)/$(TOP).def SPARE_DIR=$(ECO)/spare-coverage
