# every testbench run in the four-state simulator, beside the sign-off command's two-state runs

BENCH_JSON = designs/ahs_top.json
BENCH_BUILD = $(BUILD)/bench
BENCH_FILES = models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv \
  $(shell python3 -c 'import json; d = json.load(open("$(BENCH_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ":") for a in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')

.PHONY: bench-four-state

bench-four-state: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_BUILD)/files.f
	@status=0; \
	$(foreach run,$(BENCH_RUNS), \
	  $(MAKE) --no-print-directory -s bench-four-state-run RUN='$(subst :, ,$(run))' LOG=$(BENCH_BUILD)/$(subst =,_,$(subst +,,$(subst :,_,$(run)))).log || status=1;) \
	exit $$status

.PHONY: bench-four-state-run
bench-four-state-run:
	$(call simulate,$(BENCH_BUILD)/files.f,ahs_tb,$(RUN),$(LOG))
