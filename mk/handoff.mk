# hand-off views of both levels, from the signed-off results
# The Makefile runs this file in a make of its own (make handoff). Its rules know each level's final
# results only as files, so they never reach the stamped stages of mk/part.mk and mk/top.mk, and a
# missing result stops the run instead of laying a level out again.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_LEVELS = ahs_part ahs_top
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_NETS = vdd vss

PART_RESULTS = $(BUILD)/ahs_part/flow/results/asap7/ahs_part/base
TOP_RESULTS = $(BUILD)/ahs_top/flow/results/asap7/ahs_top/base
PART_VIEWS = $(BUILD)/ahs_part/views
PART_HANDOFF = $(HANDOFF)/ahs_part
TOP_HANDOFF = $(HANDOFF)/ahs_top

# $(call level_files,level)
level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) \
  $(foreach net,$(HANDOFF_NETS),_virus_ir_$(net)_before.png _virus_ir_$(net)_after.png))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level)))

.PHONY: handoff
.DELETE_ON_ERROR:
.SECONDEXPANSION:

handoff: $(HANDOFF_FILES)
	@echo "SDC check: worst slack with the project's SDC and with the written one"
	@cat $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).txt)))
	@cd $(HANDOFF) && find . -type f -printf '%12s  %P\n' | sort -k2

# kit libraries of each corner
# They are read from the list that the partition's views were written with. Every corner carries
# the SRAM's typical view, last, since the first library sets the units.
HANDOFF_LIBRARIES = $(PART_VIEWS)/libraries.txt
HANDOFF_LIBS_slow = SLOW_LIB_FILES
HANDOFF_LIBS_fast = FAST_LIB_FILES
HANDOFF_LIBS_typical = TC_NLDM_LIB_FILES SRAM_LIB
# $(call corner_libs,corner) gives shell words for the kit libraries of the corner
corner_libs = $(foreach list,$(HANDOFF_LIBS_$(1)),$$(sed -n 's/^$(list): //p' $(HANDOFF_LIBRARIES)))

# GDS
# The top's GDS step merges the partition's own GDS, so the check below confirms that each partition
# cell holds that layout, and that every kit cell holds the kit's shapes once. The SRAM is an abstract
# in the kit and stays an empty cell.
HANDOFF_EMPTY_CELLS = $(SRAM_NAME)
HANDOFF_KIT_GDS = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ahs_top/config.mk) \
  PART_GDS= print-GDS_FILES | sed -n 's/^GDS_FILES: //p')

# $(call gds_check,level GDS,parts,log)
define gds_check
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@kit="$(HANDOFF_KIT_GDS)"; test -n "$$kit" || { echo "no kit GDS named by the flow"; exit 1; }; \
	  klayout -zz -rd level_gds=$(1) -rd parts="$(2)" -rd allowed_empty="$(HANDOFF_EMPTY_CELLS)" -rd kit_gds="$$kit" \
	  -r flow/common/gds_contents.py > $(3) 2>&1 || { cat $(3); exit 1; }
	@grep "^GDS" $(3)
endef

$(PART_HANDOFF)/ahs_part.gds: $(PART_RESULTS)/6_final.gds flow/common/gds_contents.py
	$(call gds_check,$<,,$(HANDOFF_WORK)/ahs_part_gds.log)
	cp $< $@

$(TOP_HANDOFF)/ahs_top.gds: $(TOP_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.gds flow/common/gds_contents.py
	$(call gds_check,$<,ahs_part=$(PART_RESULTS)/6_final.gds,$(HANDOFF_WORK)/ahs_top_gds.log)
	cp $< $@

# abstracts
# The partition's is the one that the top was built on. The top's is written like it, from the final database.
$(PART_HANDOFF)/ahs_part.lef: $(PART_VIEWS)/ahs_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/ahs_top.lef: $(TOP_RESULTS)/6_final.odb flow/common/block_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@VIEW_DB=$< VIEW_OUT=$@ $(ROUTER_EXE) -threads 1 -exit -no_init flow/common/block_abstract.tcl > $(HANDOFF_WORK)/ahs_top_lef.log 2>&1 \
	  && test -s $@ || { tail -5 $(HANDOFF_WORK)/ahs_top_lef.log; rm -f $@; exit 1; }
	@echo "abstract of ahs_top in $@"

# timing views
# The partition's are those that the top was timed with. The top's are written as the partition's
# are in mk/part.mk: one corner to a session, from the flow's SDC without its driving cells, and
# with the partition's view of the same corner.
$(PART_HANDOFF)/ahs_part_%.lib: $(PART_VIEWS)/ahs_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/ahs_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(PART_HANDOFF)/ahs_part_%.lib \
  constraints/ahs_top.sdc flow/common/block_timing.tcl $(HANDOFF_LIBRARIES)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@sed '/^\s*set_driving_cell/d' constraints/ahs_top.sdc > $(HANDOFF_WORK)/ahs_top_$*.sdc
	@export PLATFORM_DIR=$$(sed -n 's/^PLATFORM_DIR: //p' $(HANDOFF_LIBRARIES)); \
	  VIEW_DB=$(abspath $<) VIEW_LIBS="$(call corner_libs,$*) $(PART_HANDOFF)/ahs_part_$*.lib" \
	  VIEW_SDC=$(HANDOFF_WORK)/ahs_top_$*.sdc VIEW_LIBRARY=ahs_top_$* VIEW_OUT=$@ \
	  $(ROUTER_EXE) -threads 1 -exit -no_init flow/common/block_timing.tcl > $(HANDOFF_WORK)/ahs_top_$*_lib.log 2>&1 \
	  && test -s $@ || { tail -5 $(HANDOFF_WORK)/ahs_top_$*_lib.log; rm -f $@; exit 1; }
	@echo "timing view of ahs_top at $* in $@"

# netlists
$(HANDOFF)/%.v: $(BUILD)/$$(*F)/flow/results/asap7/$$(*F)/base/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# parasitics
# The sign-off run extracts each level once for every corner that it times, and the flow only once,
# so each corner's SPEF is the sign-off run's.
HANDOFF_RC_slow = SS
HANDOFF_RC_fast = FF
HANDOFF_RC_typical = TT

$(HANDOFF)/%.spef: $(BUILD)/signoff/$$(*D)/parasitics/$$(HANDOFF_RC_$$(lastword $$(subst _, ,$$(*F)))).spef
	@mkdir -p $(@D)
	cp $< $@

# virus IR maps
# The maps after the grid change are those that make signoff draws from the sign-off run. The maps
# before it are committed in runs/ with the record of that change.
$(HANDOFF)/%_after.png: $(BUILD)/signoff/$$(*D)/$$(*F).png
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%_before.png: runs/$$(*F)_before.png
	@mkdir -p $(@D)
	cp $< $@

runs/%_before.png:
	@echo "$@ is missing: the IR map before the grid change is committed with that change's record"
	@exit 1

# constraints
# Each mode's SDC is read on the final netlist and written back with every value resolved, then
# read alone in a fresh session, which must give the same worst setup and hold slack. The port
# budgets refer to the register nearest the mean clock arrival, which differs from corner to
# corner, so each mode has an SDC for every corner.
HANDOFF_LEFS = $(ASAP7_LEFS) $(ASAP7_DIR)/lef/$(SRAM_NAME).lef
HANDOFF_PATHS = /opt/ $(sort $(abspath .) $(realpath .) $(realpath $(BUILD)))

# $(call mode_sdc,level,mode,corner)
define mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(wildcard constraints/$(1)_*.sdc) \
  flow/common/mode_sdc.tcl $(HANDOFF_LIBRARIES) $(if $(filter ahs_top,$(1)),$(PART_HANDOFF)/ahs_part.lef $(PART_HANDOFF)/ahs_part_$(3).lib)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	@export SDC_TOP=$(1) SDC_NETLIST=$(HANDOFF)/$(1)/$(1).v SDC_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  SDC_LEFS="$(HANDOFF_LEFS) $(if $(filter ahs_top,$(1)),$(PART_HANDOFF)/ahs_part.lef)" \
	  SDC_LIBS="$$(call corner_libs,$(3)) $(if $(filter ahs_top,$(1)),$(PART_HANDOFF)/ahs_part_$(3).lib)"; \
	  SDC_ORIGINAL=1 SDC_IN=constraints/$(1)_$(2).sdc SDC_OUT=$$@ \
	    $(ROUTER_EXE) -threads 1 -exit -no_init flow/common/mode_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_original.log 2>&1 \
	  && SDC_ORIGINAL=0 SDC_IN=$$@ \
	    $(ROUTER_EXE) -threads 1 -exit -no_init flow/common/mode_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_written.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_*.log; rm -f $$@; exit 1; }
	@original=$$$$(grep "^SDC slack" $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_original.log); \
	  written=$$$$(grep "^SDC slack" $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_written.log); \
	  echo "$(1) $(2) $(3): project's $$$${original#SDC slack }, written $$$${written#SDC slack }" | tee $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).txt; \
	  status=0; \
	  [ -n "$$$$original" ] && [ "$$$$original" = "$$$$written" ] || { echo "$$@: the written SDC does not give the same slack"; status=1; }; \
	  if grep -nE '^[[:space:]]*(source|read_sdc|include)[[:space:]]' $$@; then echo "$$@ sources another file"; status=1; fi; \
	  for path in $(HANDOFF_PATHS); do \
	    if grep -nF "$$$$path" $$@; then echo "$$@ names a path under $$$$path"; status=1; fi; \
	  done; \
	  [ $$$$status -eq 0 ] || { rm -f $$@ $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).txt; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call mode_sdc,$(level),$(mode),$(corner))))))
