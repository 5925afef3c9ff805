# flat timing and layout targets of the final layouts
# Include this file after mk/part.mk and mk/top.mk, whose folders and partition flow it uses.

CHECKS_BUILD = $(BUILD)/checks
CHECKS_LEFS = $(ASAP7_LEFS) $(ASAP7_DIR)/lef/$(SRAM_NAME).lef
CHECKS_THREADS ?= 1

# The partition's flow lists the libraries of each corner (every threshold at SS or FF, and the
# SRAM's typical view at both) and the partition's die.
$(CHECKS_BUILD)/flow_settings.txt: $(call stamp,checks_flow_settings,flow/ahs_part/config.mk $(TOOLS_DIR)/tools.mk,$(PART_FLOW_ARGS))
	@mkdir -p $(CHECKS_BUILD)
	@$(PART_FLOW) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-DIE_AREA > $@.tmp && mv $@.tmp $@

.PHONY: flat-timing layout-targets checks-layout-fails

# flat timing
# Each mode and corner is a session of its own, so make -j 2 runs two side by side.
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PART_SPEF ?= $(PART_RESULTS)/6_final.spef
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# Extraction gives every routed net its parasitics, so a loaded net without them means a name that
# the netlist and the SPEF do not share or a copy of the partition that was not read. Tie cells and
# drivers without load are left out of the count, since nothing is timed through them.
FLAT_UNANNOTATED_LIMIT ?= 0

# $(call flat_run,mode,corner,top netlist,partition netlist,top SPEF,partition SPEF,SDC,log)
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=ahs_top FLAT_PART=ahs_part FLAT_LEFS="$(CHECKS_LEFS)" \
  FLAT_LIBS="$$(sed -n 's/^$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES: //p' $(CHECKS_BUILD)/flow_settings.txt)" \
  FLAT_TOP_NETLIST=$(3) FLAT_PART_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_PART_SPEF=$(6) FLAT_SDC=$(7) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  $(ROUTER_EXE) -threads $(CHECKS_THREADS) -exit -no_init scripts/flat_timing.tcl > $(8) 2>&1

# Each mode and corner prints its figures and findings, and flat-timing passes only when every one of
# them ends on the script's pass line.
flat-timing: $(FLAT_SESSIONS)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  grep -h "^flat timing" $(CHECKS_BUILD)/$$session.log || { echo "$$session: no verdict"; status=1; }; \
	  grep -q "^flat timing .*: PASS$$" $(CHECKS_BUILD)/$$session.log || status=1; \
	done; exit $$status

$(FLAT_SESSIONS): flat-timing-%: $(CHECKS_BUILD)/flow_settings.txt
	@$(call flat_run,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(FLAT_TOP_NETLIST),$(FLAT_PART_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),constraints/ahs_top_$(firstword $(subst -, ,$*)).sdc,$(CHECKS_BUILD)/$@.log); \
	  grep "^FLAT .* setup\|^FLAT .* parasitics\|^FAIL\|^flat timing" $(CHECKS_BUILD)/$@.log || tail -5 $(CHECKS_BUILD)/$@.log

.PHONY: $(FLAT_SESSIONS)

# layout targets
# The partition runs first and leaves its counts and outline for the top. Each die is held to the
# one that the committed floorplan gives, the partition's from its flow and the top's from the plan
# script on the partition's abstract.
LAYOUT_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
LAYOUT_PART_DEF ?= $(PART_RESULTS)/6_final.def
LAYOUT_SETTINGS = LAYOUT_PART=ahs_part LAYOUT_SLVT_LIMIT=35 LAYOUT_CHANNEL_LIMIT=12 LAYOUT_ASPECT_RANGE="1.4 1.6" \
  LAYOUT_UTILIZATION_RANGE="$(LAYOUT_UTILIZATION_RANGE)" $(LAYOUT_RELEASE_TARGETS) LAYOUT_PENDING=tb/pending

# Release 1.1 takes back cells and SLVT cells that the first closure spent: each level's cells in
# the layout and the SLVT share, against 35,340 and 32,872 cells and 5.7% and 21.0% in release 1.0.1.
LAYOUT_RELEASE_TARGETS = LAYOUT_CELL_TARGET_PART=34300 LAYOUT_CELL_TARGET_TOP=30500 \
  LAYOUT_SLVT_TARGET_PART=35 LAYOUT_SLVT_TARGET_TOP=10

# The floorplan sizes the core for 54% with the placed netlist. The tree, hold buffers and repair are
# expected to add 10 to 20% of cell area, so the final layout is held between the placed figure, less
# the half point to which the specification rounds it, and 1.2 times it.
LAYOUT_UTILIZATION_RANGE = 53.5 64.8

# $(call layout_run,level,DEF,extra LEFs,planned die,figures,log)
define layout_run
	@$(LAYOUT_SETTINGS) LAYOUT_LEVEL=$(1) LAYOUT_DEF=$(2) LAYOUT_LEFS="$(CHECKS_LEFS) $(3)" LAYOUT_PLANNED_DIE="$(4)" \
	  LAYOUT_FIGURES=$(5) LAYOUT_PART_FIGURES=$(5) \
	  $(ROUTER_EXE) -threads $(CHECKS_THREADS) -exit -no_init scripts/layout_targets.tcl > $(6) 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^OPEN\|^layout targets" $(6); \
	  grep -q "^layout targets $(1): all met" $(6) && [ $$status -eq 0 ] || \
	  { grep -q "^layout targets $(1): " $(6) || tail -5 $(6); exit 1; }
endef

layout-targets: $(CHECKS_BUILD)/flow_settings.txt
	$(call layout_run,part,$(LAYOUT_PART_DEF),,$$(sed -n 's/^DIE_AREA: //p' $(CHECKS_BUILD)/flow_settings.txt),$(CHECKS_BUILD)/part_figures.tcl,$(CHECKS_BUILD)/layout_part.log)
	$(call layout_run,top,$(LAYOUT_TOP_DEF),$(PART_LEF),$$(PART_LEF=$(PART_LEF) tclsh flow/ahs_top/plan.tcl | sed -n 's/^DIE_AREA=//p'),$(CHECKS_BUILD)/part_figures.tcl,$(CHECKS_BUILD)/layout_top.log)

# each check on its bad input
# A case passes only when the script fails and names the expected target among its findings.
CHECKS_CASES = tests/cases
CHECKS_CASES_BUILD = $(CHECKS_BUILD)/cases

# $(call expect_failure,log,pattern,case)
expect_failure = if grep -q "$(2)" $(1); then echo "$(3): rejected as expected"; grep "$(2)" $(1); \
  else echo "$(3): the check did not report '$(2)'"; grep "^FAIL\|^PASS\|^FLAT" $(1); tail -3 $(1); exit 1; fi

checks-layout-fails: $(CHECKS_BUILD)/flow_settings.txt
	@rm -rf $(CHECKS_CASES_BUILD) && mkdir -p $(CHECKS_CASES_BUILD)
	@$(LAYOUT_SETTINGS) LAYOUT_LEVEL=part LAYOUT_DEF=$(CHECKS_CASES)/ahs_part_slvt_heavy.def LAYOUT_LEFS="$(CHECKS_LEFS)" \
	  LAYOUT_PLANNED_DIE="$$(sed -n 's/^DIE_AREA: //p' $(CHECKS_BUILD)/flow_settings.txt)" LAYOUT_FIGURES=$(CHECKS_CASES_BUILD)/part_figures.tcl \
	  $(ROUTER_EXE) -threads 1 -exit -no_init scripts/layout_targets.tcl > $(CHECKS_CASES_BUILD)/slvt.log 2>&1 \
	  && { echo "ahs_part_slvt_heavy.def: the layout check passed a bad layout"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/slvt.log,^FAIL SLVT share (part): 4 of 10 cells,ahs_part_slvt_heavy.def); \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/slvt.log,^FAIL partition utilization: 5.0%,ahs_part_slvt_heavy.def)
	@$(LAYOUT_SETTINGS) LAYOUT_CELL_TARGET_PART=9 LAYOUT_PENDING=$(CHECKS_CASES)/pending_empty LAYOUT_LEVEL=part \
	  LAYOUT_DEF=$(CHECKS_CASES)/ahs_part_slvt_heavy.def LAYOUT_LEFS="$(CHECKS_LEFS)" \
	  LAYOUT_PLANNED_DIE="$$(sed -n 's/^DIE_AREA: //p' $(CHECKS_BUILD)/flow_settings.txt)" LAYOUT_FIGURES=$(CHECKS_CASES_BUILD)/part_figures.tcl \
	  $(ROUTER_EXE) -threads 1 -exit -no_init scripts/layout_targets.tcl > $(CHECKS_CASES_BUILD)/cells.log 2>&1 \
	  && { echo "ahs_part_slvt_heavy.def: the layout check passed a bad layout"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/cells.log,^FAIL cells (part): 10 cells,ahs_part_slvt_heavy.def)
	@$(LAYOUT_SETTINGS) LAYOUT_LEVEL=top LAYOUT_DEF=$(CHECKS_CASES)/ahs_top_channel_wide.def \
	  LAYOUT_LEFS="$(CHECKS_LEFS) $(CHECKS_CASES)/ahs_part_outline.lef" LAYOUT_PART_FIGURES=$(CHECKS_CASES_BUILD)/part_figures.tcl \
	  $(ROUTER_EXE) -threads 1 -exit -no_init scripts/layout_targets.tcl > $(CHECKS_CASES_BUILD)/channel.log 2>&1 \
	  && { echo "ahs_top_channel_wide.def: the layout check passed a bad layout"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/channel.log,^FAIL channel u_part1 u_part2: 14.148 um,ahs_top_channel_wide.def)
	@$(call flat_run,func,slow,$(CHECKS_CASES)/flat_heavy_wire_top.v,$(CHECKS_CASES)/flat_heavy_wire_part.v,$(CHECKS_CASES)/flat_heavy_wire_top.spef,$(CHECKS_CASES)/flat_heavy_wire_part.spef,$(CHECKS_CASES)/flat_heavy_wire.sdc,$(CHECKS_CASES_BUILD)/flat.log) \
	  && { echo "flat_heavy_wire: flat timing passed a late path"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/flat.log,^FAIL flat timing func slow: setup slack,flat_heavy_wire)
	@$(call flat_run,func,slow,$(CHECKS_CASES)/flat_port_skew_top.v,$(CHECKS_CASES)/flat_heavy_wire_part.v,$(CHECKS_CASES)/flat_heavy_wire_top.spef,$(CHECKS_CASES)/flat_heavy_wire_part.spef,$(CHECKS_CASES)/flat_heavy_wire.sdc,$(CHECKS_CASES_BUILD)/port_skew.log) \
	  && { echo "flat_port_skew: flat timing passed a port register clocked late"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/port_skew.log,^FAIL flat timing func slow: port registers of core_clk,flat_port_skew)
	@{ $(call gds_case,0); } > $(CHECKS_CASES_BUILD)/gds_single.log 2>&1 || { cat $(CHECKS_CASES_BUILD)/gds_single.log; echo "gds_kit_doubled.py: the GDS check failed a kit cell placed once"; exit 1; }; \
	  grep "^GDS" $(CHECKS_CASES_BUILD)/gds_single.log
	@{ $(call gds_case,1); } > $(CHECKS_CASES_BUILD)/gds_doubled.log 2>&1 \
	  && { echo "gds_kit_doubled.py: the GDS check passed a kit cell with its shapes twice"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/gds_doubled.log,^FAIL cell INVx1_ASAP7_75t_R holds every shape of the kit twice,gds_kit_doubled.py)

# $(call gds_case,doubled) writes a GDS with one kit cell, read twice when doubled is 1, and checks it
CHECKS_KIT_GDS = $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
gds_case = klayout -zz -rd kit_gds=$(CHECKS_KIT_GDS) -rd kit_cell=INVx1_ASAP7_75t_R -rd doubled=$(1) \
  -rd out_gds=$(CHECKS_CASES_BUILD)/gds_case_$(1).gds -r $(CHECKS_CASES)/gds_kit_doubled.py \
  && klayout -zz -rd level_gds=$(CHECKS_CASES_BUILD)/gds_case_$(1).gds -rd parts= -rd allowed_empty= \
  -rd kit_gds=$(CHECKS_KIT_GDS) -r flow/common/gds_contents.py

# repair buffers
# Every buffer that the flow added after synthesis is classed by the path that it serves, at both
# levels. The layouts, their synthesized netlists and sign-off's parasitics come from REPAIR_FROM,
# which may be another build, such as that of a clean make signoff run, and the tables are written here.
.PHONY: repair-classes repair-classes-fails
REPAIR_FROM ?= $(BUILD)
REPAIR_BUILD = $(CHECKS_BUILD)/repair
REPAIR_STAGES = clock_tree:4_cts global_route:5_1_grt detailed_route:5_route
REPAIR_TOP_RESET = u_core_reset_sync.* u_fabric_reset_sync.* part_reset_n*
REPAIR_PART_RESET = reset_q*

# $(call repair_run,level,design,reset cells,slow views,fast views,database,synthesized netlist,log)
repair_run = results=$(REPAIR_FROM)/$(2)/flow/results/asap7/$(2)/base; \
  REPAIR_LEVEL=$(1) REPAIR_TABLE=$(REPAIR_BUILD)/$(2).txt REPAIR_DB=$(6) REPAIR_SYNTH=$(7) \
  REPAIR_SDC=$$results/6_final.sdc REPAIR_RESET_CELLS="$(3)" \
  REPAIR_HOLD_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$(2)/config.mk) \
  REPAIR_SLOW_LIBS="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(CHECKS_BUILD)/flow_settings.txt) $(4)" \
  REPAIR_FAST_LIBS="$$(sed -n 's/^FAST_LIB_FILES: //p' $(CHECKS_BUILD)/flow_settings.txt) $(5)" \
  REPAIR_SLOW_SPEF=$(REPAIR_FROM)/signoff/$(2)/parasitics/SS.spef REPAIR_FAST_SPEF=$(REPAIR_FROM)/signoff/$(2)/parasitics/FF.spef \
  REPAIR_STAGES="placement $$results/3_place.v $(foreach stage,$(REPAIR_STAGES),$(word 1,$(subst :, ,$(stage))) $(REPAIR_BUILD)/$(2)_$(word 2,$(subst :, ,$(stage))).v)" \
  $(ROUTER_EXE) -threads $(CHECKS_THREADS) -exit -no_init scripts/repair_classes.tcl > $(8) 2>&1

# The flow writes no netlist at the clock tree and routing stages, so one is written from each database.
# $(call stage_netlists,design)
stage_netlists = for stage in $(foreach stage,$(REPAIR_STAGES),$(word 2,$(subst :, ,$(stage)))); do \
  STAGE_DB=$(REPAIR_FROM)/$(1)/flow/results/asap7/$(1)/base/$$stage.odb STAGE_NETLIST=$(REPAIR_BUILD)/$(1)_$$stage.v \
  $(ROUTER_EXE) -threads $(CHECKS_THREADS) -exit -no_init scripts/stage_netlist.tcl > $(REPAIR_BUILD)/$(1)_$$stage.log 2>&1 \
  || { echo "$(1) $$stage: no netlist"; tail -3 $(REPAIR_BUILD)/$(1)_$$stage.log; exit 1; }; done

# $(call repair_level,level,design,reset cells,slow views,fast views)
define repair_level
	@$(call stage_netlists,$(2))
	@$(call repair_run,$(1),$(2),$(3),$(4),$(5),$$results/6_final.odb,$(REPAIR_FROM)/$(2)/synth/$(2).v,$(REPAIR_BUILD)/$(2).log); status=$$?; \
	  grep "^FAIL\|^repair classes" $(REPAIR_BUILD)/$(2).log || tail -5 $(REPAIR_BUILD)/$(2).log; \
	  [ $$status -eq 0 ] && grep -q "^repair classes $(1): [1-9]" $(REPAIR_BUILD)/$(2).log
endef

repair-classes: $(CHECKS_BUILD)/flow_settings.txt
	@mkdir -p $(REPAIR_BUILD)
	$(call repair_level,top,ahs_top,$(REPAIR_TOP_RESET),$(REPAIR_FROM)/ahs_part/views/ahs_part_slow.lib,$(REPAIR_FROM)/ahs_part/views/ahs_part_fast.lib)
	$(call repair_level,part,ahs_part,$(REPAIR_PART_RESET),,)

# the classes on bad inputs: a layout without its netlist, a missing netlist, and netlists of the
# other level
repair-classes-fails: $(CHECKS_BUILD)/flow_settings.txt
	@mkdir -p $(CHECKS_CASES_BUILD) $(REPAIR_BUILD)
	@$(call stage_netlists,ahs_top)
	@$(call repair_run,top,ahs_top,,$(REPAIR_FROM)/ahs_part/views/ahs_part_slow.lib,$(REPAIR_FROM)/ahs_part/views/ahs_part_fast.lib,$$results/6_final.odb,$(REPAIR_FROM)/ahs_part/synth/ahs_part.v,$(CHECKS_CASES_BUILD)/repair_other.log) \
	  && { echo "ahs_part.v: the classes took the partition's netlist for the top's"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/repair_other.log,^FAIL repair classes top: only .* do not belong together,ahs_part.v against the top)
	@$(call repair_run,top,ahs_top,,$(REPAIR_FROM)/ahs_part/views/ahs_part_slow.lib,$(REPAIR_FROM)/ahs_part/views/ahs_part_fast.lib,$$results/6_final.odb,$(CHECKS_CASES_BUILD)/ahs_top_missing.v,$(CHECKS_CASES_BUILD)/repair_missing.log) \
	  && { echo "ahs_top_missing.v: the classes ran without a netlist"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/repair_missing.log,^FAIL repair classes top: missing input,ahs_top_missing.v)
	@export REPAIR_DEF=$(CHECKS_CASES)/ahs_top_no_netlist.def REPAIR_LEFS="$(CHECKS_LEFS)"; \
	  $(call repair_run,top,ahs_top,,$(REPAIR_FROM)/ahs_part/views/ahs_part_slow.lib,$(REPAIR_FROM)/ahs_part/views/ahs_part_fast.lib,,$(REPAIR_FROM)/ahs_top/synth/ahs_top.v,$(CHECKS_CASES_BUILD)/repair_empty.log) \
	  && { echo "ahs_top_no_netlist.def: the classes passed a layout without cells"; exit 1; }; \
	  $(call expect_failure,$(CHECKS_CASES_BUILD)/repair_empty.log,^FAIL repair classes top: the layout holds no netlist,ahs_top_no_netlist.def)
# worst spots of the virus drop maps
# The sign-off run's voltages and power per instance (HOT_SPOTS_RUN, the --out folder of each level)
# and the layout it analysed give one table per level and rail.
HOT_SPOTS_RUN ?= $(BUILD)/signoff
HOT_SPOTS_BUILD = $(CHECKS_BUILD)/hot_spots
HOT_SPOTS_PART_DEF ?= $(PART_RESULTS)/6_final.def
HOT_SPOTS_TOP_DEF ?= $(TOP_RESULTS)/6_final.def

# $(call hot_spots,level,DEF,extra LEFs,share in percent,separation in um,net,sink column in um)
# At the top, spots on the column of straps that carries a partition's current to its sink node are
# named as such (HOT_SINK_COLUMN).
define hot_spots
	@HOT_LEVEL=$(1) HOT_DEF=$(2) HOT_LEFS="$(CHECKS_LEFS) $(3)" HOT_NET=$(6) HOT_NOMINAL=$(if $(filter VDD,$(6)),0.7,0.0) HOT_SINK_COLUMN=$(7) \
	  HOT_VOLTAGES=$(HOT_SPOTS_RUN)/$(1)/ir/$(6).voltage.csv HOT_POWER=$(HOT_SPOTS_RUN)/$(1)/power/instances.tsv \
	  HOT_SHARE_PCT=$(4) HOT_SEPARATION=$(5) HOT_RADIUS=3 HOT_TABLE=$(HOT_SPOTS_BUILD)/$(1)_$(6).rst \
	  $(ROUTER_EXE) -threads 1 -exit -no_init scripts/ir_hot_spots.tcl > $(HOT_SPOTS_BUILD)/$(1)_$(6).log 2>&1 \
	  || { tail -3 $(HOT_SPOTS_BUILD)/$(1)_$(6).log; exit 1; }
	@grep "^hot spot" $(HOT_SPOTS_BUILD)/$(1)_$(6).log
endef

.PHONY: ir-hot-spots

ir-hot-spots:
	@mkdir -p $(HOT_SPOTS_BUILD)
	$(call hot_spots,ahs_part,$(HOT_SPOTS_PART_DEF),,0.3,3,VDD,0)
	$(call hot_spots,ahs_part,$(HOT_SPOTS_PART_DEF),,0.3,3,VSS,0)
	$(call hot_spots,ahs_top,$(HOT_SPOTS_TOP_DEF),$(PART_LEF),2.1,10,VDD,20)
	$(call hot_spots,ahs_top,$(HOT_SPOTS_TOP_DEF),$(PART_LEF),2.1,10,VSS,20)

# estimated drop of the final layouts, on the grid they were built with and with the hot spot straps
# Every instance draws the sign-off run's power (HOT_SPOTS_RUN), the partition is fed at its pins and
# the top at its bumps. The top is run twice more with the partition's current spread over its area
# (spread), where the sign-off model sinks it at one node. Each run is a session of its own, so make
# -j 3 runs three side by side.
IR_ESTIMATE_BUILD = $(CHECKS_BUILD)/ir_estimate
IR_ESTIMATE_RUNS = $(foreach level,part top top_spread,$(foreach grid,first added,ir-estimate-$(level)-$(grid)))
IR_ESTIMATE_PART_MW ?= $$(python3 -c 'import json; print(json.load(open("$(HOT_SPOTS_RUN)/ahs_part/report.json"))["figures"]["power_mw"])')

.PHONY: ir-estimate

ir-estimate: $(IR_ESTIMATE_RUNS)

# $(call ir_estimate,run,DEF,extra LEFs,power table,macro power,grid additions,settings)
define ir_estimate
	@mkdir -p $(IR_ESTIMATE_BUILD)/$(1)
	@IR_LEFS="$(CHECKS_LEFS) $(3)" IR_DEF=$(2) IR_POWER=$(4) IR_MACRO_MW="$(5)" IR_ADDITIONS=$(6) \
	  IR_FOLDER=$(IR_ESTIMATE_BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) $(7) \
	  openroad -threads 1 -exit -no_init flow/common/ir_estimate.tcl > $(IR_ESTIMATE_BUILD)/$(1).log 2>&1 \
	  || { tail -3 $(IR_ESTIMATE_BUILD)/$(1).log; exit 1; }
	@sed -n 's/^IR /$(1): /p' $(IR_ESTIMATE_BUILD)/$(1).log
endef

ir-estimate-part-%:
	$(call ir_estimate,part_$*,$(HOT_SPOTS_PART_DEF),,$(HOT_SPOTS_RUN)/ahs_part/power/instances.tsv,$(SRAM_NAME) 2.0,$(if $(filter added,$*),flow/ahs_part/pdn_hot_spots.tcl),)

ir-estimate-top-%:
	$(call ir_estimate,top_$*,$(HOT_SPOTS_TOP_DEF),$(PART_LEF),$(HOT_SPOTS_RUN)/ahs_top/power/instances.tsv,ahs_part $(IR_ESTIMATE_PART_MW),$(if $(filter added,$*),flow/ahs_top/pdn_hot_spots.tcl),IR_BUMPS=1 TOP_FLOW_DIR=flow/ahs_top PART_LEF=$(PART_LEF))

ir-estimate-top_spread-%:
	$(call ir_estimate,top_spread_$*,$(HOT_SPOTS_TOP_DEF),$(PART_LEF),$(HOT_SPOTS_RUN)/ahs_top/power/instances.tsv,ahs_part $(IR_ESTIMATE_PART_MW),$(if $(filter added,$*),flow/ahs_top/pdn_hot_spots.tcl),IR_BUMPS=1 TOP_FLOW_DIR=flow/ahs_top PART_LEF=$(PART_LEF) IR_SPREAD_LEF=$(IR_ESTIMATE_BUILD)/top_spread_$*/ahs_part_spread.lef)
