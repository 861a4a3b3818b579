# ============================================================================
# bench.mk : top-level testbench runs in the open simulator
# ============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := kullun_e2e_tb
BENCH_RTL     := $(sort $(wildcard rtl/common/*.v rtl/msg/*.v rtl/slice/*.v rtl/top/*.v))
BENCH_MODELS  := tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_FILES   := tb/e2e_bench_pkg.sv tb/e2e_reference_model.sv tb/kullun_e2e_tb.sv
BENCH_RUNS    := one_node workload refusals hazards acks ring core_reset ring_reset both_resets \
                 line_rate queue_fill queue_hazards
BENCH_PERIOD  ?= 1.0666
BENCH_SEED    ?= 1
BENCH_BINARY  := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# ============================================================================
# Build
# ============================================================================

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/e2e_tests.svh
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --top-module $(BENCH_TOP) -Itb -j $(THREADS) -DE2E_DESIGN_CHECKS \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A run passes when its last line before the simulator's own report is
# BENCH PASS and it printed no BENCH FAIL, error or failed assertion.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	        && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        verdict=pass; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf "%-14s %-4s %6.2f s  %s\n" $$run $$verdict $$seconds \
	        "$$(grep -E '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed, logs in $(BENCH_DIR)"; \
	[ $$failed -eq 0 ]
