# power breakdown of a sign-off run
# POWER_FROM is the build whose layouts and sign-off folders are read, such as that of a clean make
# signoff run, and the tables are written to POWER_BUILD of this build. A level's total, with each
# macro at [power.macro_mw] and each partition at its own run's power_mw as sign-off counts them,
# must lie within POWER_TOLERANCE_PCT of that level's power_mw.
POWER_FROM ?= $(BUILD)
POWER_BUILD = $(BUILD)/power_breakdown
POWER_TOLERANCE_PCT ?= 3
POWER_THREADS ?= 1
POWER_LIBS = $(foreach vt,$(ASAP7_THRESHOLDS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
  $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib

.PHONY: power-breakdown power-breakdown-part power-breakdown-top power-breakdown-fails

power-breakdown: power-breakdown-part power-breakdown-top

power-breakdown-part power-breakdown-top power-breakdown-fails: REPAIR_FROM = $(POWER_FROM)
power-breakdown-part power-breakdown-top power-breakdown-fails: REPAIR_BUILD = $(POWER_BUILD)/repair

# Every cell is listed with its repair class and unit by the repair classes' own run.
# $(call power_members,level,design,slow views,fast views)
define power_members
	@mkdir -p $(REPAIR_BUILD)
	@$(call stage_netlists,$(2))
	@export REPAIR_MEMBERS=$(POWER_BUILD)/$(2)_members.tsv; \
	  $(call repair_run,$(1),$(2),$(if $(filter top,$(1)),$(REPAIR_TOP_RESET),$(REPAIR_PART_RESET)),$(3),$(4),$$results/6_final.odb,$(REPAIR_FROM)/$(2)/synth/$(2).v,$(REPAIR_BUILD)/$(2).log); status=$$?; \
	  grep "^FAIL\|^repair classes" $(REPAIR_BUILD)/$(2).log || tail -5 $(REPAIR_BUILD)/$(2).log; \
	  [ $$status -eq 0 ] && grep -q "^repair classes $(1): members" $(REPAIR_BUILD)/$(2).log
endef

# The final SDC names the slow library in its driving cells, so the library is taken off them and
# the cells are found at TT.
# $(call power_cells,level,design,extra libraries)
define power_cells
	@results=$(POWER_FROM)/$(2)/flow/results/asap7/$(2)/base; \
	  test -s $$results/6_final.sdc || { echo "FAIL power breakdown $(1): missing input $$results/6_final.sdc"; exit 1; }; \
	  sed 's/ -library [^ ]*//' $$results/6_final.sdc > $(POWER_BUILD)/$(2)_final.sdc
	@results=$(POWER_FROM)/$(2)/flow/results/asap7/$(2)/base; \
	  POWER_LEVEL=$(1) POWER_DB=$$results/6_final.odb POWER_LIBS="$(POWER_LIBS) $(3)" \
	  POWER_SPEF=$(POWER_FROM)/signoff/$(2)/parasitics/TT.spef POWER_SDC=$(POWER_BUILD)/$(2)_final.sdc \
	  POWER_ACTIVITY=$(POWER_FROM)/signoff/$(2)/activity/activity.tcl \
	  POWER_CELLS=$(POWER_BUILD)/$(2)_cells.tsv POWER_NETS=$(POWER_BUILD)/$(2)_clock_nets.tsv POWER_GATES=$(POWER_BUILD)/$(2)_gates_activity.tsv \
	  $(ROUTER_EXE) -threads $(POWER_THREADS) -exit -no_init scripts/power_breakdown.tcl > $(POWER_BUILD)/$(2)_cells.log 2>&1; status=$$?; \
	  grep "^POWER\|^FAIL" $(POWER_BUILD)/$(2)_cells.log || tail -5 $(POWER_BUILD)/$(2)_cells.log; \
	  [ $$status -eq 0 ] && grep -q "^power breakdown $(1): done" $(POWER_BUILD)/$(2)_cells.log
endef

# $(call power_tables,level,design,extra arguments)
power_tables = python3 scripts/power_breakdown.py --level $(1) --signoff $(POWER_FROM)/signoff/$(2) \
  --cells $(POWER_BUILD)/$(2)_cells.tsv --nets $(POWER_BUILD)/$(2)_clock_nets.tsv --gates $(POWER_BUILD)/$(2)_gates_activity.tsv \
  --members $(POWER_BUILD)/$(2)_members.tsv --limits signoff/$(2).limits.toml --tolerance-pct $(POWER_TOLERANCE_PCT) \
  --out $(POWER_BUILD) $(3)

power-breakdown-part: $(CHECKS_BUILD)/flow_settings.txt
	@mkdir -p $(POWER_BUILD)
	$(call power_members,part,ahs_part,,)
	$(call power_cells,part,ahs_part,)
	@$(call power_tables,part,ahs_part,) > $(POWER_BUILD)/ahs_part.log; status=$$?; \
	  grep "^FAIL\|^power breakdown" $(POWER_BUILD)/ahs_part.log; exit $$status

power-breakdown-top: $(CHECKS_BUILD)/flow_settings.txt
	@mkdir -p $(POWER_BUILD)
	$(call power_members,top,ahs_top,$(POWER_FROM)/ahs_part/views/ahs_part_slow.lib,$(POWER_FROM)/ahs_part/views/ahs_part_fast.lib)
	$(call power_cells,top,ahs_top,$(POWER_FROM)/ahs_part/views/ahs_part_typical.lib)
	@$(call power_tables,top,ahs_top,--partition-report $(POWER_FROM)/signoff/ahs_part/report.json) > $(POWER_BUILD)/ahs_top.log; status=$$?; \
	  grep "^FAIL\|^power breakdown" $(POWER_BUILD)/ahs_top.log; exit $$status

# the tables on bad inputs, after power-breakdown-part
# A case passes only when the tables fail and name the expected fault.
POWER_CASES_BUILD = $(POWER_BUILD)/cases

power-breakdown-fails:
	@mkdir -p $(POWER_CASES_BUILD)
	@$(call power_tables,part,ahs_part,--instances tests/cases/power_instances_bad_line.tsv --out $(POWER_CASES_BUILD)) \
	  > $(POWER_CASES_BUILD)/bad_line.log 2>&1 \
	  && { echo "power_instances_bad_line.tsv: the tables passed a line that can't be parsed"; exit 1; }; \
	  $(call expect_failure,$(POWER_CASES_BUILD)/bad_line.log,^FAIL power breakdown part: line 4 of .* can't be parsed,power_instances_bad_line.tsv)
	@$(call power_tables,part,ahs_part,--report tests/cases/power_report_high.json --out $(POWER_CASES_BUILD)) \
	  > $(POWER_CASES_BUILD)/report_high.log 2>&1 \
	  && { echo "power_report_high.json: the tables passed a total far from power_mw"; exit 1; }; \
	  $(call expect_failure,$(POWER_CASES_BUILD)/report_high.log,^FAIL power breakdown part: the total .* differs from power_mw,power_report_high.json)
	@$(call power_tables,part,ahs_part,--members $(POWER_CASES_BUILD)/missing_members.tsv --out $(POWER_CASES_BUILD)) \
	  > $(POWER_CASES_BUILD)/missing.log 2>&1 \
	  && { echo "missing_members.tsv: the tables ran without the classes"; exit 1; }; \
	  $(call expect_failure,$(POWER_CASES_BUILD)/missing.log,^FAIL power breakdown part: missing input,missing_members.tsv)
