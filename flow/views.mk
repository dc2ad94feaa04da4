# Hand-off views of the final layout, and their read-back

VIEWS := $(VIEWS_$(PART))
FINAL := $(BUILD)/final
FINAL_DONE := $(STAMPS)/final.done

# The reference holds release 1.4's outline, pins and M7 to M9 obstructions.
# Release 1.5 keeps all of them, so they must equal the reference exactly,
# pin positions included, on the frozen outline of the floorplan check. Only
# the obstructions on M1 to M6 and the implants follow the new layout.
ABSTRACT_REFERENCE := tests/cases/abstract_1_4.lef
FROZEN_OUTLINE := scripts/check_floorplan.py
abstract_compare = python3 scripts/abstract_compare.py --outline $(FROZEN_OUTLINE) $(ABSTRACT_REFERENCE) $(1)
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_LOGS := $(VIEWS)/logs
VIEW_CHECK := $(VIEWS)/check
VIEW_THREADS := 4
FINAL_ODB := $(FINAL)/6_final.odb

VIEW_CORNERS := ss tt ff
VIEW_MODES := func mbist shift capture
corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
corner_libs = $(foreach vt,$(SYNTH_VT),$(subst _SS_,_$(call corner_name,$(1))_,$(call slow_libs,$(vt)))) $(SRAM_LIB)

MODEL_SETTINGS := tools/timing_model.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_SDC_FILES := $(addprefix constraints/,$(addsuffix .sdc,$(VIEW_MODES)) clocks.sdc derates.sdc ports.sdc crossings.sdc) \
  $(SDC_HELPER)

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

# A session's log must hold no error, and no warning beyond those listed.
VIEW_WARNINGS := Warning 1010: No common period|STA-1140\] .*fakeram_256x128 was read before
view_log = { ! grep -E '^(\[?(ERROR|WARNING)|Error|Warning)' $(1) | grep -vE '$(VIEW_WARNINGS)' || \
  { echo "unexpected messages in $(1)"; false; }; }

.PHONY: views views-bad

views: $(VIEW_STAMPS)/check.done

# GDS with fill, as signed off
$(VIEW_STAMPS)/gds.digest: $(FINAL_DONE) FORCE
	@mkdir -p $(VIEW_STAMPS)
	$(call digest,$(FINAL)/$(TOP).gds,)
$(VIEW_STAMPS)/gds.done: $(VIEW_STAMPS)/gds.digest
	@$(unchanged) || { cp $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP).gds && cp $< $@; }

# abstract, as the final stage wrote it with the bands open, and netlist
$(VIEW_STAMPS)/database.digest: $(FINAL_DONE) FORCE
	@mkdir -p $(VIEW_STAMPS)
	$(call digest,$(FINAL_ODB) $(FINAL)/$(TOP).lef flow/views_database.tcl,$(OPENROAD_EXE))
$(VIEW_STAMPS)/database.done: $(VIEW_STAMPS)/database.digest
	@$(unchanged) || { mkdir -p $(VIEW_LOGS) && cp $(FINAL)/$(TOP).lef $(VIEWS)/$(TOP).lef && \
	  ODB_FILE=$(FINAL_ODB) NETLIST_FILE=$(VIEWS)/$(TOP).v \
	  $(OPENROAD_EXE) -threads $(VIEW_THREADS) -no_splash -exit -no_init flow/views_database.tcl > $(VIEW_LOGS)/database.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/database.log) && cp $< $@; }

# Parasitics come from OpenROAD's extractor on the DEF that sign-off reads,
# because the router's own extraction gives each net several percent more
# wire capacitance than sign-off's does.
$(VIEW_STAMPS)/spef.digest: $(FINAL_DONE) FORCE
	@mkdir -p $(VIEW_STAMPS)
	$(call digest,$(FINAL)/$(TOP).def $(TECH_LEFS) $(RCX_RULES) $(RC_SETTINGS) flow/views_spef.tcl,$(VIEW_CORNERS))
$(VIEW_STAMPS)/spef.done: $(VIEW_STAMPS)/spef.digest
	@$(unchanged) || { mkdir -p $(VIEW_LOGS) && \
	  LEF_FILES='$(TECH_LEFS)' DEF_FILE=$(FINAL)/$(TOP).def RC_FILE=$(RC_SETTINGS) RULES_FILE=$(RCX_RULES) \
	  SPEF_FILES='$(VIEW_SPEFS)' openroad -threads $(VIEW_THREADS) -no_splash -exit -no_init flow/views_spef.tcl \
	    > $(VIEW_LOGS)/spef.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/spef.log) && cp $< $@; }

# a timing model for each corner, each in a session of its own
$(VIEW_STAMPS)/liberty_%.digest: $(VIEW_STAMPS)/spef.done FORCE
	$(call digest,$(FINAL_ODB) $(VIEWS)/$(TOP)_$*.spef $(VIEW_SDC_FILES) $(MODEL_SETTINGS) flow/views_liberty.tcl,$(call corner_libs,$*) $(OPENROAD_EXE))
$(VIEW_STAMPS)/liberty_%.done: $(VIEW_STAMPS)/liberty_%.digest
	@$(unchanged) || { LIB_FILES='$(call corner_libs,$*)' ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(VIEWS)/$(TOP)_$*.spef \
	  MODEL_SETTINGS=$(MODEL_SETTINGS) LIBRARY_NAME=$(TOP)_$* LIBERTY_FILE=$(VIEWS)/$(TOP)_$*.lib \
	  $(OPENROAD_EXE) -threads $(VIEW_THREADS) -no_splash -exit -no_init flow/views_liberty.tcl > $(VIEW_LOGS)/liberty_$*.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/liberty_$*.log) && cp $< $@; }

# an SDC for each mode, with every corner loaded to place the budgets
$(VIEW_STAMPS)/sdc_%.digest: $(VIEW_STAMPS)/spef.done FORCE
	$(call digest,$(FINAL_ODB) $(VIEW_SPEFS) $(VIEW_SDC_FILES) flow/views_sdc.tcl,$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))) $(OPENROAD_EXE))
$(VIEW_STAMPS)/sdc_%.done: $(VIEW_STAMPS)/sdc_%.digest
	@$(unchanged) || { CORNERS='$(VIEW_CORNERS)' ODB_FILE=$(FINAL_ODB) MODE_SDC=constraints/$*.sdc SDC_FILE=$(VIEWS)/$(TOP)_$*.sdc \
	  $(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)='$(call corner_libs,$(corner))' SPEF_FILE_$(corner)=$(VIEWS)/$(TOP)_$(corner).spef) \
	  $(OPENROAD_EXE) -threads $(VIEW_THREADS) -no_splash -exit -no_init flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/sdc_$*.log) && cp $< $@; }

# The block's own timing at each corner, on the netlist and SPEF views, from
# the constraints of the models. The timer is sign-off's.
$(VIEW_STAMPS)/timing_%.digest: $(VIEW_STAMPS)/database.done $(VIEW_STAMPS)/spef.done FORCE
	$(call digest,$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$*.spef $(VIEW_SDC_FILES) flow/views_block.tcl flow/views_figures.tcl,$(call corner_libs,$*))
$(VIEW_STAMPS)/timing_%.done: $(VIEW_STAMPS)/timing_%.digest
	@$(unchanged) || { mkdir -p $(VIEW_CHECK) && \
	  LIB_FILES='$(call corner_libs,$*)' NETLIST_FILE=$(VIEWS)/$(TOP).v SPEF_FILE=$(VIEWS)/$(TOP)_$*.spef \
	  FIGURES_FILE=$(VIEW_CHECK)/block_$*.tsv \
	  sta -threads $(VIEW_THREADS) -no_splash -exit flow/views_block.tcl > $(VIEW_LOGS)/timing_$*.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/timing_$*.log) && grep '^SPEF' $(VIEW_LOGS)/timing_$*.log && cp $< $@; }

# read-back of every view, and the models against the block
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).tsv)
VIEW_CHECK_FILES = $(ABSTRACT_REFERENCE) $(FROZEN_OUTLINE) scripts/abstract_compare.py flow/views_model.tcl flow/views_figures.tcl flow/views_sdc_check.tcl scripts/views_layout.py scripts/views_compare.py
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the model of one corner timed as a cell: $(1) corner, $(2) Liberty, $(3) figures
view_model = LIBERTY_FILE=$(2) SRAM_LIB=$(SRAM_LIB) WRAPPER_FILE=$(VIEW_CHECK)/wrapper.v WRAPPER_TOP=$(TOP)_top \
  FIGURES_FILE=$(3) sta -threads $(VIEW_THREADS) -no_splash -exit flow/views_model.tcl > $(3:.tsv=.log) 2>&1 && \
  $(call view_log,$(3:.tsv=.log))

$(VIEW_STAMPS)/check.digest: $(VIEW_STAMPS)/gds.done $(VIEW_STAMPS)/database.done \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_STAMPS)/liberty_$(corner).done $(VIEW_STAMPS)/timing_$(corner).done) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_STAMPS)/sdc_$(mode).done) FORCE
	$(call digest,$(VIEW_FILES) $(VIEW_CHECK_FILES) $(VIEW_SDC_FILES),$(SRAM_LIB) $(call corner_libs,ss))
$(VIEW_STAMPS)/check.done: $(VIEW_STAMPS)/check.digest
	@$(unchanged) || { \
	  $(VIEW_PYTHON) scripts/views_layout.py --lef $(VIEWS)/$(TOP).lef --gds $(VIEWS)/$(TOP).gds \
	    --netlist $(VIEWS)/$(TOP).v --top $(TOP) | tee $(VIEW_LOGS)/layout.log && \
	  $(call abstract_compare,$(VIEWS)/$(TOP).lef) | tee $(VIEW_LOGS)/abstract.log && \
	  LIB_FILES='$(call corner_libs,ss)' NETLIST_FILE=$(VIEWS)/$(TOP).v SDC_FILES='$(VIEW_SDCS)' \
	    sta -threads $(VIEW_THREADS) -no_splash -exit flow/views_sdc_check.tcl > $(VIEW_LOGS)/sdc_check.log 2>&1 && \
	  $(call view_log,$(VIEW_LOGS)/sdc_check.log) && grep '^SDC' $(VIEW_LOGS)/sdc_check.log && \
	  python3 scripts/views_compare.py wrapper $(VIEWS)/$(TOP).v --top $(TOP) --out $(VIEW_CHECK)/wrapper.v && \
	  $(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner),$(VIEWS)/$(TOP)_$(corner).lib,$(VIEW_CHECK)/model_$(corner).tsv) &&) \
	  python3 scripts/views_compare.py table --out $(VIEWS)/compare.txt \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(call corner_name,$(corner)) $(VIEW_CHECK)/block_$(corner).tsv $(VIEW_CHECK)/model_$(corner).tsv) && \
	  cp $< $@; }

# The comparison must fail on spoiled models: the fast one written without
# its parasitics, and the slow one from the typical corner's cells. A slow
# model written without the settings of $(MODEL_SETTINGS) came within the
# 5 ps on the gated layout (R9), so it no longer serves as a fault. The
# read-back must fail on abstracts with a band blocked, with a strip between
# bands left open and with a pin in a band. The compare with 1.4's abstract
# must fail on the blocked band, two pins swapped on an edge, one pin moved
# 0.1 um along its edge, a taller outline, the largest M8 obstruction or every
# one of them gone, and the west VDD column missing on M9.
VIEW_BAD := $(VIEWS)/bad
bad_model = LIB_FILES='$(call corner_libs,$(or $(3),$(1)))' ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(VIEWS)/$(TOP)_$(1).spef \
  MODEL_SETTINGS=$(MODEL_SETTINGS) SPOIL=$(2) LIBRARY_NAME=$(TOP)_$(1) LIBERTY_FILE=$(VIEW_BAD)/$(2)/$(TOP)_$(1).lib \
  $(OPENROAD_EXE) -threads $(VIEW_THREADS) -no_splash -exit -no_init tests/cases/bad_views.tcl > $(VIEW_BAD)/$(2)/liberty.log 2>&1 && \
  $(call view_model,$(1),$(VIEW_BAD)/$(2)/$(TOP)_$(1).lib,$(VIEW_BAD)/$(2)/model.tsv) && \
  if python3 scripts/views_compare.py table --out $(VIEW_BAD)/$(2)/compare.txt \
    --corner $(call corner_name,$(1)) $(VIEW_CHECK)/block_$(1).tsv $(VIEW_BAD)/$(2)/model.tsv > /dev/null; then \
    echo "the comparison passed a $(1) model spoiled by $(2)"; false; \
  else echo "the comparison fails a $(1) model spoiled by $(2):"; grep '^FAIL' $(VIEW_BAD)/$(2)/compare.txt; fi

views-bad: $(VIEW_STAMPS)/timing_ff.done $(VIEW_STAMPS)/timing_ss.done $(VIEW_STAMPS)/database.done $(VIEW_STAMPS)/gds.done
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/parasitics $(VIEW_BAD)/library
	python3 scripts/views_compare.py wrapper $(VIEWS)/$(TOP).v --top $(TOP) --out $(VIEW_CHECK)/wrapper.v
	@$(call bad_model,ff,parasitics)
	@$(call bad_model,ss,library,tt)
	python3 tests/cases/bad_views.py $(VIEWS)/$(TOP).lef $(VIEW_BAD)
	@count=0; for lef in $(VIEW_BAD)/bad_*.lef; do count=$$((count + 1)); \
	  if $(VIEW_PYTHON) scripts/views_layout.py --lef $$lef --gds $(VIEWS)/$(TOP).gds --netlist $(VIEWS)/$(TOP).v \
	    --top $(TOP) > $$lef.log 2>&1; then echo "the read-back passed $$lef"; exit 1; \
	  else echo "the read-back fails $$lef: $$(grep -m1 '^FAIL' $$lef.log)"; fi; done; [ $$count -eq 3 ]
	mkdir -p $(VIEW_BAD)/abstract && python3 tests/cases/bad_abstract.py $(VIEWS)/$(TOP).lef $(VIEW_BAD)/abstract
	@count=0; for lef in $(VIEW_BAD)/abstract/bad_*.lef $(VIEW_BAD)/bad_blocked_band.lef; do count=$$((count + 1)); \
	  if $(call abstract_compare,$$lef) > $$lef.compare.log 2>&1; then echo "the compare with 1.4 passed $$lef"; exit 1; \
	  else echo "the compare with 1.4 fails $$lef: $$(grep -m1 '^FAIL' $$lef.compare.log)"; fi; done; [ $$count -eq 7 ]

.SECONDARY: $(foreach stage,$(addprefix liberty_,$(VIEW_CORNERS)) $(addprefix timing_,$(VIEW_CORNERS)) \
  $(addprefix sdc_,$(VIEW_MODES)),$(VIEW_STAMPS)/$(stage).digest $(VIEW_STAMPS)/$(stage).done)

# excerpt of the comparison and read-back for runs/, with the layout it read
views-excerpt: $(VIEW_STAMPS)/check.done
	{ echo "# Excerpt of make views: $(VIEWS)/compare.txt (scripts/views_compare.py) and the read-back (scripts/views_layout.py), written by make views-excerpt"; \
	  echo "input $(FINAL)/$(TOP).def sha256 $$(sha256sum $(FINAL)/$(TOP).def | cut -c1-16)"; \
	  echo; cat $(VIEWS)/compare.txt; echo; echo "read-back of the abstract and GDS:"; cat $(VIEW_LOGS)/layout.log; \
	  ! [ -s $(VIEW_LOGS)/abstract.log ] || { echo; echo "abstract against 1.4's:"; cat $(VIEW_LOGS)/abstract.log; }; } > runs/views.txt
.PHONY: views-excerpt
