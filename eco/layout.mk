# ECO layout: the steps of a late change on the routed database

ECO_LAYOUT := $(ECO)/layout
ECO_FINAL := $(ECO)/final
ECO_CHAINS_IN := $(BUILD)/final/scan_chains.txt
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_REPAIR_SETTINGS := tools/eco_repair.tcl

# Setup slack that repair aims at on the new logic, in ps. It lies above the
# worst slack of the routed design in the flow's final report (+89 ps in 1.0), because the
# new paths lose slack from the estimates to the extracted wires with fill;
# with the flow's own 80 ps they became the worst paths of the block.
ECO_SETUP_MARGIN ?= 110
ECO_FILES = eco/layout.mk eco/common.tcl $(FLOW_BASE) flow/timing_modes.tcl constraints/shift.sdc constraints/capture.sdc

# One step of the ECO in the router: $(1) script, $(2) database read,
# $(3) database written, $(4) lists of the database whose nets are compared
# for rerouting, $(5) parasitics of the repair
eco_run = ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_REFERENCE=$(4) ECO_PARASITICS=$(5) \
  ECO_CHAINS_IN=$(abspath $(ECO_CHAINS_IN)) ECO_REPAIR_SETTINGS=$(abspath $(ECO_REPAIR_SETTINGS)) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  $(call orfs,$(ECO_LAYOUT)) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(3))

.PHONY: eco eco-compare eco-registers eco-cones eco-place eco-repair eco-route eco-reroute eco-fill

# 1: registers whose cone differs, and the cells that rebuild those cones
eco-compare: $(ECO_STAMPS)/compare.done
$(ECO_STAMPS)/compare.digest: $(ECO_STAMPS)/synth.done $(STAMPS)/route.done FORCE
	$(call digest,$(BUILD)/synth/$(TOP).v $(ECO_NETLIST) $(BUILD)/route/routed.def eco/netlist_compare.py \
	  eco/layout.mk $(TECH_LEFS) $(SLOW_LIBS),$(OPENROAD_EXE))
$(ECO_STAMPS)/compare.done: $(ECO_STAMPS)/compare.digest
	@$(unchanged) || { mkdir -p $(ECO_LAYOUT) && \
	  cp $(BUILD)/route/5_route.odb $(ECO_LAYOUT)/0_start.odb && \
	  cp $(BUILD)/route/5_route.sdc $(ECO_LAYOUT)/0_start.sdc && \
	  $(call write_netlist,$(ECO_LAYOUT)/0_start.odb,$(ECO_LAYOUT)/1_layout.v) && \
	  python3 eco/netlist_compare.py --old $(BUILD)/synth/$(TOP).v --new $(ECO_NETLIST) \
	    --layout $(ECO_LAYOUT)/1_layout.v --lef $(TECH_LEFS) --liberty $(SLOW_LIBS) \
	    --report $(ECO_LAYOUT)/1_compare.rpt --patch $(ECO_LAYOUT)/1_patch.tsv && \
	  cp $< $@; }

# 2: new registers, clocked and stitched into the chains
eco-registers: $(ECO_STAMPS)/registers.done
$(ECO_STAMPS)/registers.digest: $(ECO_STAMPS)/compare.done FORCE
	$(call digest,$(ECO_LAYOUT)/0_start.odb $(ECO_LAYOUT)/1_patch.tsv $(ECO_CHAINS_IN) eco/registers.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/registers.done: $(ECO_STAMPS)/registers.digest
	@$(unchanged) || { $(call eco_run,registers,0_start.odb,2_registers.odb) && cp $< $@; }

# 3: the changed cones and the sweep of dead gates
eco-cones: $(ECO_STAMPS)/cones.done
$(ECO_STAMPS)/cones.digest: $(ECO_STAMPS)/registers.done FORCE
	$(call digest,$(ECO_LAYOUT)/2_registers.odb eco/cones.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/cones.done: $(ECO_STAMPS)/cones.digest
	@$(unchanged) || { $(call eco_run,cones,2_registers.odb,3_cones.odb) && cp $< $@; }

# 4: the new cells placed with the old ones locked
eco-place: $(ECO_STAMPS)/place.done
$(ECO_STAMPS)/place.digest: $(ECO_STAMPS)/cones.done FORCE
	$(call digest,$(ECO_LAYOUT)/3_cones.odb eco/place.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.digest
	@$(unchanged) || { $(call eco_run,place,3_cones.odb,4_place.odb) && cp $< $@; }

# 5: repair on placement estimates
eco-repair: $(ECO_STAMPS)/repair.done
$(ECO_STAMPS)/repair.digest: $(ECO_STAMPS)/place.done FORCE
	$(call digest,$(ECO_LAYOUT)/4_place.odb eco/repair.tcl $(ECO_REPAIR_SETTINGS) $(ECO_FILES),$(DONT_USE) $(ECO_SETUP_MARGIN) $(OPENROAD_EXE))
$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.digest
	@$(unchanged) || { $(call eco_run,repair,4_place.odb,5_repair.odb,,placement) && cp $< $@; }

# 6: incremental global route of the touched nets, detailed route
eco-route: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/route.digest: $(ECO_STAMPS)/repair.done FORCE
	$(call digest,$(ECO_LAYOUT)/5_repair.odb eco/route.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.digest
	@$(unchanged) || { $(call eco_run,route,5_repair.odb,6_route.odb,0_start) && cp $< $@; }

# 7: repair on the routed wires, and the route of what it changed
eco-reroute: $(ECO_STAMPS)/reroute.done
$(ECO_STAMPS)/reroute.digest: $(ECO_STAMPS)/route.done FORCE
	$(call digest,$(ECO_LAYOUT)/6_route.odb eco/repair.tcl $(ECO_REPAIR_SETTINGS) eco/route.tcl $(ECO_FILES),$(DONT_USE) $(ECO_SETUP_MARGIN) $(OPENROAD_EXE))
$(ECO_STAMPS)/reroute.done: $(ECO_STAMPS)/reroute.digest
	@$(unchanged) || { $(call eco_run,repair,6_route.odb,7_repair.odb,,routed) && \
	  $(call eco_run,route,7_repair.odb,7_route.odb,6_route) && \
	  $(call write_def,$(ECO_LAYOUT)/7_route.odb,$(ECO_LAYOUT)/7_route.def) && \
	  cp $< $@; }

# 8: fillers back, then fill, reports and GDS by the flow's final stage
eco-fill: $(ECO_STAMPS)/fill.done
$(ECO_STAMPS)/fill.digest: $(ECO_STAMPS)/reroute.done FORCE
	$(call digest,$(ECO_LAYOUT)/7_route.odb eco/fill.tcl $(ECO_FILES),$(OPENROAD_EXE))
$(ECO_STAMPS)/fill.done: $(ECO_STAMPS)/fill.digest
	@$(unchanged) || { $(call eco_run,fill,7_route.odb,8_fill.odb) && cp $< $@; }

eco: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/final.digest: $(ECO_STAMPS)/fill.done FORCE
	$(call digest,$(ECO_LAYOUT)/8_fill.odb $(ECO_LAYOUT)/scan_chains.txt $(FINAL_FILES),$(DONT_USE) $(OPENROAD_EXE))
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.digest
	@$(unchanged) || { rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL) && \
	  cp $(ECO_LAYOUT)/8_fill.odb $(ECO_FINAL)/5_route.odb && \
	  cp $(ECO_LAYOUT)/0_start.sdc $(ECO_FINAL)/5_route.sdc && \
	  $(call orfs,$(ECO_FINAL)) do-finish do-gds && \
	  $(call sdc_clean,$(ECO_FINAL)) && \
	  cp $(ECO_FINAL)/6_final.def $(ECO_FINAL)/$(TOP).def && \
	  cp $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/$(TOP).gds && \
	  cp $(ECO_FINAL)/6_final.v $(ECO_FINAL)/$(TOP).v && \
	  cp $(ECO_LAYOUT)/scan_chains.txt $(ECO_FINAL)/ && \
	  cp $< $@; }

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
