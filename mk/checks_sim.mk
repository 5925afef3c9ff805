ifndef SYNTH_EXE
include tools/tools.mk
endif
ifndef STAMPS
include mk/stamps.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
GATE_THREADS ?= 2
GATE_BUILD ?= $(BUILD)/gates
GATE_PART_NETLIST ?= $(BUILD)/ahs_part/flow/results/asap7/ahs_part/base/6_final.v
GATE_TOP_NETLIST ?= $(BUILD)/ahs_top/flow/results/asap7/ahs_top/base/6_final.v
GATE_CELLS ?= $(GATE_BUILD)/cells.v
GATE_MODELS = models/fakeregfile_128x64.sv

.PHONY: gate-checks part-scan-shift top-scan-shift part-reset-state top-reset-state gate-checks-fail

# kit cell models at every threshold, copied at run time
$(GATE_CELLS): $(call stamp,gate_cells,scripts/gate_cells.tcl,$(ASAP7_DIR)/verilog/stdcell)
	mkdir -p $(dir $@)
	tclsh scripts/gate_cells.tcl $(ASAP7_DIR)/verilog/stdcell $@

# $(call gate_check,script,harness,folder,argument,netlists)
# The script lists what to check, the simulator runs the harness on the netlists,
# and the script reports one line for each chain or register group and PASS or FAIL.
define gate_check
	@rm -rf $(3) && mkdir -p $(3)
	@tclsh scripts/$(1).tcl prepare $(3) $(4) $(5)
	@printf '%s\n' $(abspath $(GATE_CELLS) $(GATE_MODELS) $(5) tb/gates/$(2).sv) > $(3)/files.f
	@$(call simulate_netlist,$(3)/files.f,$(2),$(3),$(3)/simulation.log,$(GATE_THREADS)); \
	  tclsh scripts/$(1).tcl report $(3) $$?
endef

# scan shift through every chain
part-scan-shift: $(GATE_CELLS)
	$(call gate_check,scan_shift,scan_shift_tb,$(GATE_BUILD)/part_scan_shift,core_clk,$(GATE_PART_NETLIST))

top-scan-shift: $(GATE_CELLS)
	$(call gate_check,scan_shift,scan_shift_tb,$(GATE_BUILD)/top_scan_shift,scan_clk,$(GATE_TOP_NETLIST) $(GATE_PART_NETLIST))

# no unknown control output or state register after reset
part-reset-state: $(GATE_CELLS)
	$(call gate_check,reset_state,reset_state_tb,$(GATE_BUILD)/part_reset_state,tb/gates/reset_ahs_part.txt,$(GATE_PART_NETLIST))

top-reset-state: $(GATE_CELLS)
	$(call gate_check,reset_state,reset_state_tb,$(GATE_BUILD)/top_reset_state,tb/gates/reset_ahs_top.txt,$(GATE_TOP_NETLIST) $(GATE_PART_NETLIST))

gate-checks:
	@status=0; \
	for check in part-scan-shift top-scan-shift part-reset-state top-reset-state; do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

# Each case is a sed script for one level's netlist, named LEVEL_CHECK_*.sed. Its
# "# expect:" line matches every failing line that the check must print, and
# "# failures:" gives their number, so a check that fails for another reason fails here.
GATE_CASES = $(wildcard tests/cases/ahs_part_scan_*.sed tests/cases/ahs_top_scan_*.sed \
  tests/cases/ahs_part_reset_*.sed tests/cases/ahs_top_reset_*.sed)

gate-checks-fail: $(GATE_CELLS)
	@test -n "$(GATE_CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@status=0; \
	for case in $(GATE_CASES); do \
	  name=$$(basename $$case .sed); level=$${name%%_*}_$$(echo $$name | cut -d_ -f2); \
	  check=$$(echo $$name | cut -d_ -f3); folder=$(abspath $(GATE_BUILD))/cases/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  part=$(GATE_PART_NETLIST); top=$(GATE_TOP_NETLIST); \
	  if [ $$level = ahs_part ]; then original=$$part; else original=$$top; fi; \
	  if ! sed -f $$case $$original > $$folder/netlist.v || cmp -s $$original $$folder/netlist.v; then \
	    echo "$$case: does not apply to $$original"; status=1; continue; \
	  fi; \
	  if [ $$level = ahs_part ]; then part=$$folder/netlist.v; else top=$$folder/netlist.v; fi; \
	  target=$$(echo $$level | cut -d_ -f2)-$$check-$$([ $$check = scan ] && echo shift || echo state); \
	  $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $$target GATE_BUILD=$$folder GATE_CELLS=$(abspath $(GATE_CELLS)) \
	    GATE_PART_NETLIST=$$part GATE_TOP_NETLIST=$$top > $$folder/check.log 2>&1; result=$$?; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); count=$$(sed -n 's/^# failures: //p' $$case); \
	  failing=$$(grep -v '^ahs_[a-z]*: \|pass$$\|pass (.*)$$\|not simulated$$\|^FAIL$$\|^make' $$folder/check.log); \
	  if [ $$result -eq 0 ]; then \
	    echo "$$case: the check passed a bad netlist"; status=1; \
	  elif [ "$$(grep -v '^make' $$folder/check.log | tail -1)" != FAIL ]; then \
	    echo "$$case: the check did not end with FAIL"; tail -5 $$folder/check.log; status=1; \
	  elif [ -z "$$expect" ] || [ -z "$$count" ] || [ "$$(echo "$$failing" | grep -c .)" -ne "$$count" ] \
	    || echo "$$failing" | grep -qvE "$$expect"; then \
	    echo "$$case: the check failed for another reason"; echo "$$failing" | head -5; status=1; \
	  else \
	    echo "$$case: rejected as expected"; echo "$$failing" | sed 's/^/  /'; \
	  fi; \
	done; exit $$status
