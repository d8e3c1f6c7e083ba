# ==============================================================================
# bench.mk - patched copy of the released testbench
# ==============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_SRC     := $(BENCH_DIR)/src
BENCH_STAMP   := $(BENCH_DIR)/stamps
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))

# Stages that the patch adds, each also chained into one of the twelve runs
BENCH_NEW_RUNS := +test=reset_pulse_traffic +test=update_livelock +test=drain_update \
                  +test=write_order +test=refresh_once +test=refresh_wait +test=reset_frame

.PHONY: bench-src bench-sim bench-new

bench-src: $(BENCH_SRC)/design.json

$(BENCH_STAMP)/src: FORCE
	@mkdir -p $(BENCH_STAMP)
	@$(STAMP) $@ $(BENCH_PATCHES) design.json scripts/bench_sources.py $(shell find tb -type f | sort)

$(BENCH_SRC)/design.json: $(BENCH_STAMP)/src
	$(PYTHON) scripts/bench_sources.py --out $(BENCH_SRC) --patches $(BENCH_PATCHES) --design design.json

patched_bench = TB_BUILD=$(1) TB_SOURCES="$(patsubst tb/%,$(BENCH_SRC)/tb/%,$(TB_SOURCES))" TB_RUNS="$(2)"

# Every run of the patched bench, in both simulators
bench-sim: $(BENCH_SRC)/design.json
	@$(MAKE) --no-print-directory sim $(call patched_bench,$(BENCH_DIR)/tb,$(TB_RUNS))

# The added stages alone
bench-new: $(BENCH_SRC)/design.json
	@$(MAKE) --no-print-directory sim-verilator $(call patched_bench,$(BENCH_DIR)/new,$(BENCH_NEW_RUNS))

# The early sign-off run reads the configuration, which names the copy
early-layout: $(BENCH_SRC)/design.json
