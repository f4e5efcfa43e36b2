# ============================================================================
# sim.mk: testbench runs in Poppy, four-state
# ============================================================================
# Included after tb/bench.mk, whose run list and plusargs it reuses.

POPPY_BUILD := $(BENCH_BUILD)/poppy
POPPY_FILES := $(POPPY_BUILD)/files.f
POPPY       := poppy sim --threads 4 --timescale 1ns/1ps --top gsu_tb

# Runs from a random start hold gsu in two states with drawn initial values,
# because a four-state start from X says nothing of a real power-up.
POPPY_START_reset_both_1 := --two-state=random:11 --two-state-module gsu
POPPY_START_reset_both_2 := --two-state=1 --two-state-module gsu

.PHONY: bench-poppy $(addprefix bench-poppy-,$(BENCH_RUNS))

$(POPPY_FILES): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $@

$(addprefix bench-poppy-,$(BENCH_RUNS)): bench-poppy-%: $(POPPY_FILES)
	@cd $(BENCH_ROOT) && \
	  $(POPPY) -f $(POPPY_FILES) --seed 1 $(POPPY_START_$*) \
	    $(filter-out +verilator%,$(BENCH_ARGS_$*)) $(BENCH_PERIOD) \
	    > $(POPPY_BUILD)/$*.log 2>&1; \
	  printf '%-14s %s\n' $* "$$(tail -1 $(POPPY_BUILD)/$*.log)"

bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))
	@for run in $(BENCH_RUNS); do \
	  tail -1 $(POPPY_BUILD)/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done
