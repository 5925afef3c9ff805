ifndef SYNTH_EXE
include tools/tools.mk
endif
ifndef STAMPS
include mk/stamps.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
# Threads of synthesis and checks, and of every stage of the flow. The routed top was made with 4
# and 8, and the flow repeats a run exactly only at the same counts.
TOP_CORES ?= 4
TOP_LAYOUT_CORES ?= 8
TOP_PARAMETERS ?=
TOP_IR_ACTIVITY ?= 0.2

TOP_JSON = designs/ahs_top.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC = constraints/ahs_top.sdc
TOP_MODE_SDC = constraints/ahs_top_func.sdc constraints/ahs_top_shift.sdc
TOP_HOOKS = $(addprefix flow/ahs_top/,config.mk plan.tcl macros.tcl pins.tcl pdn.tcl pdn_hot_spots.tcl floorplan_def.tcl scan_stitch.tcl resize_before.tcl scan_enable_tree.tcl) \
  $(addprefix flow/common/,pdn_straps.tcl regions_off.tcl scan_swap.tcl write_views.tcl)

# partition views
# The top reads the partition's abstract and timing views where the partition's views target writes
# them, so a clean build lays out the partition first.
PART_VIEWS ?= $(BUILD)/ahs_part/views
PART_LEF ?= $(PART_VIEWS)/ahs_part.lef
PART_LIB_SLOW ?= $(PART_VIEWS)/ahs_part_slow.lib
PART_LIB_FAST ?= $(PART_VIEWS)/ahs_part_fast.lib
PART_PLACED_DEF ?= $(BUILD)/ahs_part/flow/results/asap7/ahs_part/base/3_place.def

# Views copied in from another build are named with PART_VIEWS_GIVEN = 1. The top then takes them as
# they stand, and make does not lay out the partition again to remake them.
PART_VIEWS_GIVEN ?=
ifeq ($(PART_VIEWS_GIVEN),1)
TOP_PART_VIEWS = $(foreach file,$(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST),$(if $(wildcard $(file)),,$(error $(file) is missing)))
else
TOP_PART_VIEWS = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)
endif

TOP_BUILD = $(BUILD)/ahs_top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/ahs_top.v
TOP_WORK = $(abspath $(TOP_BUILD))/flow
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/ahs_top/base
TOP_REPORTS = $(TOP_BUILD)/flow/reports/asap7/ahs_top/base
TOP_FLOORPLAN = $(TOP_RESULTS)/2_floorplan.def
TOP_PLACED = $(TOP_RESULTS)/3_place.def
TOP_PICTURES = $(TOP_BUILD)/pictures
TOP_FLOW_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ahs_top/config.mk) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(TOP_LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) PART_LEF=$(abspath $(PART_LEF)) \
  PART_LIB_SLOW="$(abspath $(PART_LIB_SLOW))" PART_LIB_FAST="$(abspath $(PART_LIB_FAST))" \
  ROUTER_CTS_LIMITS="$(TOP_ROUTER_CTS_LIMITS)" ROUTER_SETTINGS_TCL=$(ROUTER_SETTINGS_TCL)
TOP_FLOW = $(MAKE) --no-print-directory $(TOP_FLOW_ARGS)
# what every stage of the flow reads besides its own hooks: the settings, the wire model, the
# constraints and the partition's views
TOP_STAGE = flow/ahs_top/config.mk flow/ahs_top/wire_rc.tcl $(TOP_SDC) $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)

.PHONY: top-bumps top-synth top-floorplan top-place top-cts top-grt top-route top-final top-early top-ir top-readme-picture top-mode-timing top-clean

# synthesis
# The partitions stay black boxes, timed by their slow view.
top-synth: $(TOP_NETLIST)

# The settings are private, or the partition's own synthesis, built as a prerequisite, would take them.
$(TOP_NETLIST): private ASAP7_SLOW_LIBS += $(PART_LIB_SLOW)
$(TOP_NETLIST): private ASAP7_LEFS += $(PART_LEF)
$(TOP_NETLIST): private export SYNTH_BLACKBOXES = ahs_part
$(TOP_NETLIST): $(call stamp,top_synth,$(TOP_JSON) $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_PART_VIEWS),$(TOP_PARAMETERS) $(TOP_CORES))
	$(call synthesize,ahs_top,$(TOP_SYNTH),$(TOP_RTL),$(TOP_PARAMETERS),$(TOP_SDC),$(TOP_CORES))

# floorplan, power grid and scan flops
top-floorplan: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(call stamp,top_floorplan,$(TOP_NETLIST) $(TOP_STAGE) $(TOP_HOOKS) $(TOP_PART_VIEWS),$(TOP_FLOW_ARGS))
	mkdir -p $(TOP_RESULTS)
	@echo floorplan of ahs_top in $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(TOP_FLOW) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -30 $(TOP_BUILD)/floorplan.log; exit 1)
	@grep "^\[INFO FLW\|^Error\|ERROR" $(TOP_BUILD)/floorplan.log || true

# placement and scan chains
top-place: $(TOP_PLACED) $(TOP_PICTURES)/ahs_top_placed.png

$(TOP_PLACED): $(call stamp,top_place,$(TOP_FLOORPLAN) $(TOP_STAGE) $(TOP_HOOKS),$(TOP_FLOW_ARGS))
	@echo placement of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) do-place > $(TOP_BUILD)/place.log 2>&1 || (tail -30 $(TOP_BUILD)/place.log; exit 1)
	@grep "^\[INFO FLW-0933" $(TOP_BUILD)/place.log || true
	@cat $(TOP_REPORTS)/3_place_summary.rpt

$(TOP_PICTURES)/ahs_top_placed.png: $(call stamp,top_placed_picture,$(TOP_PLACED) $(PART_LEF) flow/ahs_top/picture.tcl,)
	mkdir -p $(TOP_PICTURES)
	@PLACED_DEF=$(TOP_PLACED) PART_LEF=$(PART_LEF) PICTURE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/ahs_top/picture.tcl > $(TOP_PICTURES)/picture.log 2>&1

# the small picture at the head of the README
top-readme-picture: $(TOP_FINAL) flow/ahs_top/routed_picture.tcl
	mkdir -p $(TOP_PICTURES)
	@ROUTED_DEF=$(TOP_FINAL) PART_LEF=$(PART_LEF) PICTURE=$(TOP_PICTURES)/ahs_top_layout.png PICTURE_WIDTH=640 \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/ahs_top/routed_picture.tcl > $(TOP_PICTURES)/readme_picture.log 2>&1

# constraints and taps of the placed design
top-early: $(TOP_PLACED) $(TOP_MODE_SDC)
	signoff run signoff/ahs_top.toml -D build=$(BUILD) --early $(TOP_PLACED) --out $(BUILD)/signoff/ahs_top.early

# static IR map of the floorplan at the estimated virus power
# The partitions' power is their placed netlist's at the same activity, with 2.0 mW for each SRAM.
$(TOP_PICTURES)/part_power.log: $(call stamp,top_part_power,$(PART_PLACED_DEF) flow/ahs_top/part_power.tcl,$(TOP_IR_ACTIVITY) $(TOP_CORES))
	mkdir -p $(TOP_PICTURES)
	@PART_DEF=$(PART_PLACED_DEF) IR_ACTIVITY=$(TOP_IR_ACTIVITY) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/ahs_top/part_power.tcl > $@.tmp 2>&1 \
	  || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@

top-ir: $(TOP_FLOORPLAN) $(TOP_PICTURES)/part_power.log
	@grep "^POWER" $(TOP_PICTURES)/part_power.log
	@FLOORPLAN_DEF=$(TOP_FLOORPLAN) PART_LEF=$(PART_LEF) TOP_FLOW_DIR=flow/ahs_top IR_FOLDER=$(TOP_PICTURES) \
	  IR_SDC=constraints/ahs_top_func.sdc IR_ACTIVITY=$(TOP_IR_ACTIVITY) IR_LIMIT_PCT=2.1 FLOW_HOME=$(FLOW_HOME) \
	  PART_POWER_MW=$$(awk '/^POWER partition/ {print $$3}' $(TOP_PICTURES)/part_power.log) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/ahs_top/ir_map.tcl > $(TOP_PICTURES)/ir.log 2>&1 \
	  || (tail -20 $(TOP_PICTURES)/ir.log; exit 1)
	@grep "^IR\|^POWER" $(TOP_PICTURES)/ir.log

# clock tree, routing and the final layout
# Each stage starts from the database that the one before saved, so a change to a later stage's
# settings reruns that stage alone.
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GLOBAL_ROUTE = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.def

top-cts: $(TOP_CTS)

$(TOP_CTS): $(call stamp,top_cts,$(TOP_PLACED) $(TOP_STAGE) $(addprefix flow/ahs_top/,cts_before.tcl cts_after.tcl output_buffers.tcl clock_report.tcl) flow/common/scan_restitch.tcl,$(TOP_FLOW_ARGS))
	@echo clock tree of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) do-cts > $(TOP_BUILD)/cts.log 2>&1 || (tail -30 $(TOP_BUILD)/cts.log; exit 1)
	@grep "^slack at" $(TOP_BUILD)/cts.log || true

top-grt: $(TOP_GLOBAL_ROUTE)

$(TOP_GLOBAL_ROUTE): $(call stamp,top_grt,$(TOP_CTS) $(TOP_STAGE) $(addprefix flow/ahs_top/,route_layers.tcl route_again.tcl) $(TOOLS_DIR)/router_settings.tcl,$(TOP_FLOW_ARGS))
	@echo global route of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || (tail -30 $(TOP_BUILD)/grt.log; exit 1)
	@grep "^slack at\|overflow" $(TOP_BUILD)/grt.log | tail -12 || true

top-route: $(TOP_ROUTED)

$(TOP_ROUTED): $(call stamp,top_route,$(TOP_GLOBAL_ROUTE) $(TOP_STAGE),$(TOP_FLOW_ARGS))
	@echo detailed route of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/route.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/route.log; exit 1)
	@grep "DRT-0199\|violations" $(TOP_BUILD)/route.log | tail -3 || true

# final views, parasitics, IR drop and the GDS with the partitions' layout
# The partitions' GDS comes from their own routed layout. A trial of the merge without it needs
# TOP_GDS_WITHOUT_PARTITIONS = 1 and leaves them empty.
PART_GDS ?= $(BUILD)/ahs_part/flow/results/asap7/ahs_part/base/6_final.gds
TOP_GDS_WITHOUT_PARTITIONS ?=
TOP_GDS = $(TOP_RESULTS)/6_final.gds

top-final: $(TOP_GDS) $(TOP_PICTURES)/ahs_top_routed.png

$(TOP_FINAL): $(call stamp,top_final,$(TOP_ROUTED) $(TOP_STAGE) $(addprefix flow/ahs_top/,final_before.tcl final_layers.tcl threshold_recovery.tcl final_ir.tcl),$(TOP_FLOW_ARGS))
	@echo final report of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) do-final > $(TOP_BUILD)/final.log 2>&1 || (tail -30 $(TOP_BUILD)/final.log; exit 1)
	@grep "Worstcase voltage\|Average IR drop\|Worstcase IR drop\|PSM-0021" $(TOP_BUILD)/final.log || true

# The merge takes the kit's cells from the kit's own GDS and the partition's cells from the partition's,
# once each (flow/common/gds_block_cells.py).
PART_GDS_MERGED = $(TOP_BUILD)/ahs_part_cells.gds

$(PART_GDS_MERGED): $(call stamp,top_part_gds,$(PART_GDS) flow/common/gds_block_cells.py flow/ahs_top/config.mk,$(TOP_FLOW_ARGS))
	@kit="$$($(TOP_FLOW) PART_GDS= print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	  test -n "$$kit" || { echo "the top's flow names no kit GDS"; exit 1; }; \
	  klayout -zz -rd in_gds=$(PART_GDS) -rd kit_gds="$$kit" -rd block=ahs_part -rd out_gds=$@ \
	  -r flow/common/gds_block_cells.py > $(TOP_BUILD)/part_gds.log 2>&1 || { cat $(TOP_BUILD)/part_gds.log; exit 1; }
	@grep "^GDS" $(TOP_BUILD)/part_gds.log

$(TOP_GDS): $(call stamp,top_gds,$(TOP_FINAL) flow/ahs_top/config.mk $(if $(filter 1,$(TOP_GDS_WITHOUT_PARTITIONS)),,$(PART_GDS_MERGED)),$(TOP_FLOW_ARGS) $(TOP_GDS_WITHOUT_PARTITIONS))
	@echo GDS of ahs_top in $(TOP_RESULTS)
	@$(TOP_FLOW) TOP_GDS_WITHOUT_PARTITIONS=$(TOP_GDS_WITHOUT_PARTITIONS) \
	  PART_GDS=$(if $(filter 1,$(TOP_GDS_WITHOUT_PARTITIONS)),,$(abspath $(PART_GDS_MERGED))) do-gds > $(TOP_BUILD)/gds.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/gds.log; exit 1)

$(TOP_PICTURES)/ahs_top_routed.png: $(call stamp,top_routed_picture,$(TOP_FINAL) $(PART_LEF) flow/ahs_top/routed_picture.tcl,)
	mkdir -p $(TOP_PICTURES)
	@ROUTED_DEF=$(TOP_FINAL) PART_LEF=$(PART_LEF) PICTURE=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/ahs_top/routed_picture.tcl > $(TOP_PICTURES)/routed_picture.log 2>&1

# bump feed points of the sign-off run's drop analysis, from the routed top
top-bumps: $(TOP_FINAL) flow/ahs_top/bumps.tcl flow/ahs_top/plan.tcl
	@TOP_DEF=$(TOP_FINAL) PART_LEF=$(PART_LEF) TOP_FLOW_DIR=flow/ahs_top BUMPS_TOML=signoff/ahs_top_bumps.toml \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/ahs_top/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/bumps.log; exit 1)
	@grep "^bumps" $(TOP_BUILD)/bumps.log
	@git diff --quiet signoff/ahs_top_bumps.toml || echo "signoff/ahs_top_bumps.toml changed: commit it with the layout that moved the straps"

top-clean:
	rm -rf $(TOP_BUILD)

# placed slack of each sign-off mode at both corners
TOP_MODE_DB = $(abspath $(TOP_RESULTS)/3_place.odb)

top-mode-timing: $(TOP_PLACED) $(TOP_MODE_SDC) flow/common/mode_timing.tcl
	@$(TOP_FLOW) print-PLATFORM_DIR print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(TOP_BUILD)/mode_libraries.txt
	@export PLATFORM_DIR=$$(sed -n 's/^PLATFORM_DIR: //p' $(TOP_BUILD)/mode_libraries.txt); pids=; \
	  $(foreach mode,func shift,$(foreach corner,slow fast, \
	    MODE_NAME=$(mode) MODE_CORNER=$(corner) MODE_DB=$(TOP_MODE_DB) MODE_SDC=constraints/ahs_top_$(mode).sdc \
	    MODE_WIRES=flow/ahs_top/wire_rc.tcl \
	    MODE_LIBS="$$(sed -n 's/^$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES: //p' $(TOP_BUILD)/mode_libraries.txt)" \
	    $(ROUTER_EXE) -exit -no_init flow/common/mode_timing.tcl > $(TOP_BUILD)/mode_$(mode)_$(corner).log 2>&1 & \
	    pids="$$pids $$!";)) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h "^MODE" $(TOP_BUILD)/mode_*_*.log | tee $(TOP_BUILD)/mode_timing.txt; \
	  test $$(wc -l < $(TOP_BUILD)/mode_timing.txt) -eq 4 && exit $$status
