MUTANT_BUILD = $(BUILD)/mutants
MUTANT_CORES ?= 1
MUTANT_PROVE_SECONDS ?= 1200

# survivors that must prove equal, and mutants that must not
MUTANT_EQUAL = part_23 part_27 part_90 top_99
MUTANT_DIFFER = part_101 part_4 top_8

# proofs of the partition that need the top's credits on its inputs
MUTANT_WRAPPER_part_23 = tests/cases/ahs_part_credit_rules.sv
MUTANT_TOP_part_23 = ahs_part_credit_rules
MUTANT_WRAPPER_part_90 = tests/cases/ahs_part_credit_rules.sv
MUTANT_TOP_part_90 = ahs_part_credit_rules
MUTANT_WRAPPER_part_27 = tests/cases/ahs_part_credit_rules.sv
MUTANT_TOP_part_27 = ahs_part_credit_rules

# top proofs with the partitions compared at their pins
MUTANT_BOXES_top_8 = ahs_part
mutant-differ-top_8: export SYNTH_BLACKBOXES = ahs_part

mutant_level = $(firstword $(subst _, ,$(1)))
mutant_top = $(or $(MUTANT_TOP_$(1)),ahs_$(call mutant_level,$(1)))
mutant_rtl = $(if $(filter part,$(call mutant_level,$(1))),$(PART_RTL),$(TOP_RTL))
mutant_libs = $(ASAP7_SLOW_LIBS) $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib

.PHONY: mutant-proofs mutant-differences

mutant-proofs: $(addprefix mutant-equal-,$(MUTANT_EQUAL))

mutant-differences: $(addprefix mutant-differ-,$(MUTANT_DIFFER))

mutant-equal-%:
	$(call prove_mutant,$*,0)

mutant-differ-%:
	$(call prove_mutant,$*,1)

# $(call prove_mutant,name,expected exit status)
# The patch in tests/cases is applied to a copy of rtl/, the copy is synthesized,
# and the netlist is compared with the original RTL from reset. Exit 0 is equal,
# 1 is a difference with its trace in difference.vcd, and 2 is no answer.
define prove_mutant
	@echo mutant $(1) against the RTL in $(MUTANT_BUILD)/$(1)
	@rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/source $(MUTANT_BUILD)/$(1)/proof/in
	@cp -r rtl $(MUTANT_BUILD)/$(1)/source/
	@patch -s -p1 -d $(MUTANT_BUILD)/$(1)/source < tests/cases/mutant_$(1).patch
	@! diff -rq rtl $(MUTANT_BUILD)/$(1)/source/rtl > /dev/null || (echo "mutant $(1): the patch changes nothing"; exit 1)
	$(call synthesize,$(call mutant_top,$(1)),$(MUTANT_BUILD)/$(1)/synth,$(addprefix $(MUTANT_BUILD)/$(1)/source/,$(call mutant_rtl,$(1))) $(MUTANT_WRAPPER_$(1)),,constraints/ahs_$(call mutant_level,$(1)).sdc,$(MUTANT_CORES))
	@$(SYNTH_EXE) ref --top $(call mutant_top,$(1)) $(foreach lib,$(mutant_libs),--lib $(lib)) --remove-port scan_out \
	  $(foreach box,$(MUTANT_BOXES_$(1)),--blackbox $(box)) --findings $(MUTANT_BUILD)/$(1)/proof/in/reference.findings -o $(MUTANT_BUILD)/$(1)/proof/in/reference.v \
	  $(call mutant_rtl,$(1)) $(MUTANT_WRAPPER_$(1)) > $(MUTANT_BUILD)/$(1)/reference.log 2>&1 || (tail -20 $(MUTANT_BUILD)/$(1)/reference.log; exit 1)
	@tclsh $(TOOLS_DIR)/equivalence_inputs.tcl $(MUTANT_BUILD)/$(1)/synth/$(call mutant_top,$(1)).v $(MUTANT_BUILD)/$(1)/proof/in/netlist.v scan_out
	@cp -r $(MUTANT_BUILD)/$(1)/synth/stages $(MUTANT_BUILD)/$(1)/proof/in/stages
	@tclsh $(TOOLS_DIR)/mutant_job.tcl $(call mutant_top,$(1)) $(call mutant_level,$(1)) $(MUTANT_CORES) $(MUTANT_PROVE_SECONDS) $(mutant_libs) > $(MUTANT_BUILD)/$(1)/proof/job.yaml
	@cd "$$(realpath $(MUTANT_BUILD)/$(1)/proof)" && start=$$(date +%s) && \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "mutant $(1): exit $$status, expected $(2), $$(( $$(date +%s) - start )) s: $$(grep -o 'Verdict: .*' run.log | tail -1)" | tee ../result.txt; \
	  grep -o 'Found difference for PO: .*' run.log | head -3; \
	  [ $$status -eq $(2) ]
endef
