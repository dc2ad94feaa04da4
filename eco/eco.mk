# A late change: the patched sources, their synthesis and the ECO on the routed layout

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_DESIGN := $(ECO)/design.json
ECO_FINAL_DONE := $(ECO_STAMPS)/final.done
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model doc

.PHONY: eco-src eco-synth eco-equiv eco-sim eco-reset-sim

# Copies of the sources with the patches applied, and a design file
# that names the copies. The vectors and the memory model are shared.
eco-src: $(ECO_STAMPS)/src.done
$(ECO_STAMPS)/src.digest: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call digest,$(ECO_PATCHES) eco/eco.mk eco/design.py design.json $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort),)
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.digest
	@$(unchanged) || { rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cp -r $(ECO_TREES) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done && \
	  python3 eco/design.py design.json $(ECO_SRC) > $(ECO_DESIGN) && \
	  cp $< $@; }

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# synthesis of the patched copy with the release script
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.digest: $(ECO_STAMPS)/src.done FORCE
	$(call digest,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC_FILES),$(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT))
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.digest
	@$(unchanged) || { rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth && \
	  $(call synth_run,$(ECO)/synth,$(FLOW_SDC),$(ECO_RTL)) 2>&1 | tee $(ECO)/synth/synth.log && \
	  cp $< $@; }

# equivalence of the patched netlist with the patched RTL
eco-equiv: $(ECO_STAMPS)/equiv.done
$(ECO_STAMPS)/equiv.digest: $(ECO_STAMPS)/synth.done FORCE
	$(call digest,$(ECO_RTL) $(ECO)/synth/$(TOP).v $(EQUIV_JOB),$(SLOW_LIBS) $(EQUIV_WALL_S))
$(ECO_STAMPS)/equiv.done: $(ECO_STAMPS)/equiv.digest
	@$(unchanged) || { rm -rf $(ECO)/equiv && mkdir -p $(ECO)/equiv/in && \
	  $(call reference_run,$(ECO)/equiv/in/ref.v,$(ECO_RTL)) && \
	  cp $(ECO)/synth/$(TOP).v $(ECO)/equiv/in/netlist.v && \
	  cp -r $(ECO)/synth/stages $(ECO)/equiv/in/stages && \
	  $(equiv_job) > $(ECO)/equiv/job.yaml && \
	  ( $(call equiv_run,$(ECO)/equiv) ) 2>&1 | tee $(ECO)/equiv/run.log && \
	  cp $< $@; }

# the testbench and the reset run on the patched RTL
eco-sim: $(ECO_STAMPS)/src.done
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_DESIGN) BUILD=$(ECO)/bench

eco-reset-sim: $(ECO_STAMPS)/src.done
	@$(MAKE) --no-print-directory reset-sim DESIGN_JSON=$(ECO_DESIGN) RESET_DIR=$(ECO)/reset-sim

-include eco/layout.mk
