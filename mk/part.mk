ifndef SYNTH_EXE
include tools/tools.mk
endif
ifndef STAMPS
include mk/stamps.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
# Threads of synthesis and of every stage of the flow. The signed-off layout was made with six, and
# the flow repeats a run exactly only at the same count.
PART_CORES ?= 6
PART_PARAMETERS ?=
PART_PROVE_SECONDS ?= 120
PART_IR_ACTIVITY ?= 0.2

PART_JSON = designs/ahs_part.json
PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_JSON)"))["files"]))')
PART_SDC = constraints/ahs_part.sdc constraints/ahs_part_common.sdc
PART_MODE_SDC = constraints/ahs_part_func.sdc constraints/ahs_part_shift.sdc
PART_HOOKS = $(addprefix flow/ahs_part/,config.mk floorplan_after.tcl port_flops.tcl place_skip_io_after.tcl pins.tcl placement.tcl pdn.tcl pdn_hot_spots.tcl wire_rc.tcl) \
  $(addprefix flow/common/,dont_use.tcl pdn_straps.tcl scan_swap.tcl scan_stitch.tcl write_views.tcl)

PART_BUILD = $(BUILD)/ahs_part
PART_SYNTH = $(PART_BUILD)/synth
PART_NETLIST = $(PART_SYNTH)/ahs_part.v
PART_WORK = $(abspath $(PART_BUILD))/flow
PART_RESULTS = $(PART_BUILD)/flow/results/asap7/ahs_part/base
PART_PLACED = $(PART_RESULTS)/3_place.def
PART_FLOW_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ahs_part/config.mk) \
  WORK_HOME=$(PART_WORK) FLOW_VARIANT=base OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(PART_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(PART_NETLIST)) ROUTER_CTS_LIMITS="$(PART_ROUTER_CTS_LIMITS)" \
  ROUTER_HOLD_OPTIONS="$(PART_ROUTER_HOLD_OPTIONS)" \
  ROUTER_POWER_OPTIONS="$(PART_ROUTER_POWER_OPTIONS)"
PART_FLOW = $(MAKE) --no-print-directory $(PART_FLOW_ARGS)
# what every stage of the flow reads besides its own hooks
PART_STAGE = flow/ahs_part/config.mk flow/ahs_part/wire_rc.tcl

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-views part-equivalence part-early part-check part-check-fails part-mode-timing \
  part-pictures part-ir part-ci part-clean

# synthesis
part-synth: $(PART_NETLIST)

$(PART_NETLIST): $(call stamp,part_synth,$(PART_JSON) $(PART_RTL) $(PART_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(PART_PARAMETERS) $(PART_CORES))
	$(call synthesize,ahs_part,$(PART_SYNTH),$(PART_RTL),$(PART_PARAMETERS),constraints/ahs_part.sdc,$(PART_CORES))

# floorplan, power grid and scan flops
part-floorplan: $(PART_RESULTS)/2_floorplan.odb

$(PART_RESULTS)/2_floorplan.odb: $(call stamp,part_floorplan,$(PART_NETLIST) $(PART_SDC) $(PART_HOOKS),$(PART_FLOW_ARGS))
	mkdir -p $(PART_RESULTS)
	@echo floorplan of ahs_part in $(PART_RESULTS)
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp constraints/ahs_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	cp constraints/ahs_part_common.sdc $(PART_RESULTS)/
	@$(PART_FLOW) do-1_synth do-floorplan > $(PART_BUILD)/floorplan.log 2>&1 || (tail -30 $(PART_BUILD)/floorplan.log; exit 1)

# placement and scan chains
part-place: $(PART_PLACED)

$(PART_PLACED): $(call stamp,part_place,$(PART_RESULTS)/2_floorplan.odb $(PART_HOOKS),$(PART_FLOW_ARGS))
	@echo placement of ahs_part in $(PART_RESULTS)
	@$(PART_FLOW) do-place > $(PART_BUILD)/place.log 2>&1 || (tail -30 $(PART_BUILD)/place.log; exit 1)

# clock tree, routing and the final layout
# Each stage starts from the database that the one before saved.
PART_CTS = $(PART_RESULTS)/4_cts.odb
PART_ROUTED = $(PART_RESULTS)/5_route.odb
PART_FINAL = $(PART_RESULTS)/6_final.gds

part-cts: $(PART_CTS)

$(PART_CTS): $(call stamp,part_cts,$(PART_PLACED) $(PART_SDC) $(PART_STAGE) $(addprefix flow/ahs_part/,cts_before.tcl cts_after.tcl) flow/common/regions_off.tcl flow/common/scan_restitch.tcl flow/common/port_reference.tcl,$(PART_FLOW_ARGS))
	@echo clock tree of ahs_part in $(PART_RESULTS)
	@$(PART_FLOW) do-cts > $(PART_BUILD)/cts.log 2>&1 || (tail -30 $(PART_BUILD)/cts.log; exit 1)
	@grep "FLW-091\|FLW-0997\|^worst slack\|Latency\|Skew" $(PART_BUILD)/cts.log || true

part-route: $(PART_ROUTED)

$(PART_ROUTED): $(call stamp,part_route,$(PART_CTS) $(PART_STAGE) flow/ahs_part/hold_after_route.tcl flow/ahs_part/setup_goal.tcl flow/common/vt_swap.tcl flow/common/port_reference.tcl,$(PART_FLOW_ARGS))
	@echo routing of ahs_part in $(PART_RESULTS)
	@$(PART_FLOW) do-route > $(PART_BUILD)/route.log 2>&1 || (tail -30 $(PART_BUILD)/route.log; exit 1)

part-final: $(PART_FINAL)

$(PART_FINAL) $(PART_RESULTS)/6_final.odb &: $(call stamp,part_final,$(PART_ROUTED) $(PART_STAGE) flow/common/macro_pin_clearance.tcl,$(PART_FLOW_ARGS))
	@echo final report and GDS of ahs_part in $(PART_RESULTS)
	@$(PART_FLOW) do-finish do-gds > $(PART_BUILD)/final.log 2>&1 || (tail -30 $(PART_BUILD)/final.log; exit 1)

# views for the top
# The top reads the partition's abstract and one timing view for each corner, all
# written from the latest stage of the partition's layout. Each corner has a
# session of its own, since with several corners loaded the fast view takes the
# slow clock to output. Their constraints are a copy of the flow's without the
# driving cells, because the clock port's driver would be counted into every arc.
PART_VIEWS = $(PART_BUILD)/views
PART_VIEW_CORNERS = slow fast typical
PART_VIEW_LIBS_slow = SLOW_LIB_FILES
PART_VIEW_LIBS_fast = FAST_LIB_FILES
# The SRAM's view comes last, since the first library sets the units.
PART_VIEW_LIBS_typical = TC_NLDM_LIB_FILES SRAM_LIB
PART_VIEW_FILES = $(PART_VIEWS)/ahs_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/ahs_part_$(corner).lib)
# They come from the final layout unless PART_VIEW_STAGE names an earlier stage's database (4_cts,
# 5_route, or 3_place once it exists), whose parasitics file, where it has one, changes with it.
PART_VIEW_STAGE ?= 6_final
PART_VIEW_DB = $(abspath $(PART_RESULTS)/$(PART_VIEW_STAGE).odb)

part-views: $(PART_VIEW_FILES)

# Views copied in from another build (PART_VIEWS_GIVEN = 1, see mk/top.mk) are not made again.
ifneq ($(PART_VIEWS_GIVEN),1)
$(PART_VIEW_FILES) &: $(call stamp,part_views,$(PART_RESULTS)/$(PART_VIEW_STAGE).odb $(PART_SDC) \
  flow/common/block_abstract.tcl flow/common/block_timing.tcl $(TOOLS_DIR)/tools.mk,$(PART_VIEW_STAGE) $(PART_FLOW_ARGS))
	@echo views of ahs_part from $(PART_VIEW_STAGE) in $(PART_VIEWS)
	@rm -f $(PART_VIEW_FILES) && mkdir -p $(PART_VIEWS)
	@sed '/^\s*set_driving_cell/d' constraints/ahs_part.sdc > $(PART_VIEWS)/ahs_part.sdc
	@sed '/^\s*set_driving_cell/d' constraints/ahs_part_common.sdc > $(PART_VIEWS)/ahs_part_common.sdc
	@$(PART_FLOW) $(addprefix print-,PLATFORM_DIR $(sort $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEW_LIBS_$(corner))))) \
	  > $(PART_VIEWS)/libraries.txt
	@cd $(PART_VIEWS) && export VIEW_DB=$(PART_VIEW_DB) PLATFORM_DIR=$$(sed -n 's/^PLATFORM_DIR: //p' libraries.txt); \
	  VIEW_OUT=ahs_part.lef $(ROUTER_EXE) -exit -no_init $(abspath flow/common/block_abstract.tcl) > abstract.log 2>&1 & \
	  pids=$$!; \
	  $(foreach corner,$(PART_VIEW_CORNERS), \
	    VIEW_LIBS="$(foreach list,$(PART_VIEW_LIBS_$(corner)),$$(sed -n 's/^$(list): //p' libraries.txt))" \
	    VIEW_SDC=ahs_part.sdc VIEW_LIBRARY=ahs_part_$(corner) VIEW_OUT=ahs_part_$(corner).lib \
	    $(ROUTER_EXE) -exit -no_init $(abspath flow/common/block_timing.tcl) > $(corner).log 2>&1 & \
	    pids="$$pids $$!";) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for file in $(notdir $(PART_VIEW_FILES)); do test -s $$file || { echo "$$file was not written"; status=1; }; done; \
	  [ $$status -eq 0 ] || { tail -5 abstract.log $(addsuffix .log,$(PART_VIEW_CORNERS)); rm -f $(notdir $(PART_VIEW_FILES)); }; \
	  exit $$status
endif

# the placed netlist against the RTL
part-equivalence: $(PART_PLACED)
	$(call prove_equal,ahs_part,$(PART_RESULTS)/3_place.v,$(PART_SYNTH),$(PART_RTL),$(PART_PARAMETERS),$(PART_BUILD)/equivalence,$(PART_CORES),$(PART_PROVE_SECONDS))

# constraints and taps of the placed design
part-early: $(PART_PLACED) $(PART_MODE_SDC)
	signoff run signoff/ahs_part.toml -D build=$(BUILD) --early $(PART_PLACED) --out $(BUILD)/signoff/ahs_part.early

# floorplan and scan targets
# The check reads the flow's own settings, as the flow's makefile prints them.
PART_SETTINGS = MAX_ROUTING_LAYER MIN_ROUTING_LAYER SCAN_CHAINS SCAN_SYNC_FIRST SRAM_CHANNEL
PART_CHECK = eval $$($(PART_FLOW) $(addprefix print-,$(PART_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export FLOW_\1="\2";/p'); \
  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(PART_CORES) scripts/check_floorplan.tcl

part-check: $(PART_PLACED)
	@export PLACED_DEF=$(PART_PLACED); ($(PART_CHECK)) > $(PART_BUILD)/check.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^floorplan\|ERROR\|Error" $(PART_BUILD)/check.log; exit $$status

part-check-fails:
	@mkdir -p $(PART_BUILD)
	@for case in tests/cases/ahs_part_*.def; do \
	  export PLACED_DEF=$$case; \
	  if ($(PART_CHECK)) > $(PART_BUILD)/check_case.log 2>&1; then \
	    echo "$$case: the floorplan check passed a bad layout"; exit 1; \
	  elif grep -q "^floorplan check: .* missed" $(PART_BUILD)/check_case.log; then \
	    echo "$$case: rejected as expected"; grep "^FAIL" $(PART_BUILD)/check_case.log; \
	  else \
	    echo "$$case: the floorplan check did not run"; tail -5 $(PART_BUILD)/check_case.log; exit 1; \
	  fi; \
	done

# pictures of the placed partition and its first IR map
PART_PICTURES = $(PART_BUILD)/pictures

part-pictures: $(PART_PLACED)
	mkdir -p $(PART_PICTURES)
	@PLACED_DEF=$(PART_PLACED) PICTURE=$(PART_PICTURES)/ahs_part_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/common/picture.tcl > $(PART_PICTURES)/picture.log 2>&1

ifndef SRAM_POWER_VIEW
SRAM_POWER_VIEW = $(BUILD)/views/$(SRAM_NAME).lib

$(SRAM_POWER_VIEW): $(call stamp,sram_power_view,flow/common/sram_view.tcl,$(ASAP7_LIB_DIR)/$(SRAM_NAME).lib)
	mkdir -p $(dir $@)
	tclsh flow/common/sram_view.tcl $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib $@
endif

part-ir: $(PART_PLACED) $(SRAM_POWER_VIEW)
	mkdir -p $(PART_PICTURES)
	@PLACED_DEF=$(PART_PLACED) IR_FOLDER=$(PART_PICTURES) SRAM_LIB=$(SRAM_POWER_VIEW) IR_SDC=constraints/ahs_part_func.sdc IR_ACTIVITY=$(PART_IR_ACTIVITY) \
	  IR_SOURCE_TRACKS=10 SRAM_POWER_MW=2.0 IR_LIMIT_PCT=0.3 FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(PART_CORES) flow/common/ir_map.tcl > $(PART_PICTURES)/ir.log 2>&1 || (tail -20 $(PART_PICTURES)/ir.log; exit 1)
	@grep "^IR" $(PART_PICTURES)/ir.log
	@tclsh flow/common/ir_picture.tcl $(PART_PICTURES)/VDD.voltage.csv 0.7 0.3 $$(awk '/^IR die/ {print $$3, $$4}' $(PART_PICTURES)/ir.log) $(PART_PICTURES)/ahs_part_ir_vdd.png
	@tclsh flow/common/ir_picture.tcl $(PART_PICTURES)/VSS.voltage.csv 0.0 0.3 $$(awk '/^IR die/ {print $$3, $$4}' $(PART_PICTURES)/ir.log) $(PART_PICTURES)/ahs_part_ir_vss.png

part-ci: part-place part-equivalence part-early part-check part-check-fails

part-clean:
	rm -rf $(PART_BUILD)

# placed slack of each sign-off mode at both corners
PART_MODE_DB = $(abspath $(PART_RESULTS)/3_place.odb)

part-mode-timing: $(PART_PLACED) $(PART_MODE_SDC) flow/common/mode_timing.tcl
	@$(PART_FLOW) print-PLATFORM_DIR print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(PART_BUILD)/mode_libraries.txt
	@export PLATFORM_DIR=$$(sed -n 's/^PLATFORM_DIR: //p' $(PART_BUILD)/mode_libraries.txt); pids=; \
	  $(foreach mode,func shift,$(foreach corner,slow fast, \
	    MODE_NAME=$(mode) MODE_CORNER=$(corner) MODE_DB=$(PART_MODE_DB) MODE_SDC=constraints/ahs_part_$(mode).sdc \
	    MODE_WIRES=$$PLATFORM_DIR/setRC.tcl \
	    MODE_LIBS="$$(sed -n 's/^$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES: //p' $(PART_BUILD)/mode_libraries.txt)" \
	    $(ROUTER_EXE) -exit -no_init flow/common/mode_timing.tcl > $(PART_BUILD)/mode_$(mode)_$(corner).log 2>&1 & \
	    pids="$$pids $$!";)) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h "^MODE" $(PART_BUILD)/mode_*_*.log | tee $(PART_BUILD)/mode_timing.txt; \
	  test $$(wc -l < $(PART_BUILD)/mode_timing.txt) -eq 4 && exit $$status
