TOOLS_DIR ?= tools

# synthesis, place and route, simulation, equivalence
SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= $(shell command -v laypnr)
SIMULATOR_EXE ?= poppy
EQUIV_EXE ?= eqcheck

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_THRESHOLDS = RVT LVT SLVT
ASAP7_SLOW_LIBS = $(foreach vt,$(ASAP7_THRESHOLDS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_NAME = fakeregfile_128x64

# Cells without a scan twin are barred, so that every flop can be swapped.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# $(call synthesize,top,output folder,sources,parameters,constraints,threads)
# The SRAM's Liberty comes last, since the first library sets the units.
define synthesize
	mkdir -p $(2)
	@echo synthesis of $(1) into $(2)
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_FILES='$(abspath $(3))' SYNTH_PARAMETERS='$(4)' \
	SYNTH_SDC='$(abspath $(5))' SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS='$(6)' \
	SYNTH_LIBS='$(ASAP7_SLOW_LIBS) $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib' \
	SYNTH_LEFS='$(ASAP7_LEFS) $(ASAP7_DIR)/lef/$(SRAM_NAME).lef' SYNTH_WIRES='$(ASAP7_DIR)/setRC.tcl' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h "FLOW-040\|SDC-00\|ERROR" $(2)/synth.log || true
endef

# $(call prove_equal,top,netlist,synthesis folder,sources,parameters,work folder,threads,seconds)
# The prover refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan is compared in functional mode:
# scan_en is held low and the chain outputs, tied low in the RTL, are left out.
define prove_equal
	@echo equivalence of $(2) and the RTL in $(6)
	@rm -rf $(6) && mkdir -p $(6)/in
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(ASAP7_SLOW_LIBS) $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib,--lib $(lib)) \
	  $(foreach parameter,$(5),-G $(parameter)) --remove-port scan_out --findings $(6)/in/reference.findings \
	  -o $(6)/in/reference.v $(4) > $(6)/reference.log 2>&1 || (tail -20 $(6)/reference.log; exit 1)
	@tclsh $(TOOLS_DIR)/equivalence_inputs.tcl $(2) $(6)/in/netlist.v scan_out
	@cp -r $(3)/stages $(6)/in/stages
	@tclsh $(TOOLS_DIR)/equivalence_job.tcl $(1) $(7) $(8) $(ASAP7_SLOW_LIBS) $(ASAP7_LIB_DIR)/$(SRAM_NAME).lib > $(6)/job.yaml
	@cd "$$(realpath $(6))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef

# $(call simulate,file list,top,plusargs,log)
# The simulator runs in four states and exits non-zero on an error or a failed
# assertion; the run must also end with the bench's pass line.
define simulate
	@$(SIMULATOR_EXE) sim -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
	  last=$$(grep -v '^poppy: warning' $(4) | tail -1); echo "$(3): $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

# $(call simulate_netlist,file list,top,include folder,log,threads)
# A netlist runs in four states from unknown with zero delays, so the kit
# models' specify blocks are left out. The line ends with the simulator's status.
define simulate_netlist
$(SIMULATOR_EXE) sim -nospecify --threads $(5) -I $(3) -f $(1) --top $(2) > $(4) 2>&1
endef

# the router's own settings, which the flow's scripts and configurations take from here
# The tree builder's skew and slew limits join each level's CTS_ARGS.
PART_ROUTER_CTS_LIMITS = -max_skew 25 -max_sink_slew 70
TOP_ROUTER_CTS_LIMITS = -max_skew 40
# The repair after detailed routing pads only the ends that miss its margin, and
# aims them at the margin itself, where the router would otherwise keep more in
# hand at ends that already meet it.
PART_ROUTER_HOLD_OPTIONS = -hold_missed_only -skip_cell_moves -skip_placing_again
# Power recovery on the routed partition moves no cell, so that only the nets
# of the cells it changes are routed again.
PART_ROUTER_POWER_OPTIONS = -skip_cell_moves -skip_placing_again
# sourced by the top's global routing hook when the router is this one
ROUTER_SETTINGS_TCL = $(abspath $(TOOLS_DIR)/router_settings.tcl)

# sequential proofs of the mutants that the testbench leaves alive
include $(TOOLS_DIR)/mutants.mk
