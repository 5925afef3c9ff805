SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export BUILD FLOW_HOME

include tools/tools.mk
include mk/stamps.mk
include mk/part.mk
include mk/top.mk
include mk/checks_layout.mk
include mk/power.mk
include model/model.mk
include mk/bench.mk
include mk/checks_sim.mk

.PHONY: ci function bench signoff handoff clean

# landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

# the testbench and mutants at both levels
function:
	signoff run signoff/ahs_part.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_ahs_part
	signoff run signoff/ahs_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_ahs_top

# both levels from this checkout to GDS, the sign-off command on each, and the project's own checks
signoff:
	scripts/signoff.sh

# hand-off views of both levels from their signed-off results
handoff:
	@$(MAKE) --no-print-directory -f mk/handoff.mk handoff

bench:
	signoff run signoff/ahs_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_ahs_top

clean:
	rm -rf $(BUILD)/ahs_part $(BUILD)/ahs_top $(BUILD)/signoff $(BUILD)/ci $(BUILD)/handoff $(BUILD)/handoff_work
