# ============================================================================
# sim.mk : testbench runs in Poppy, four-state and random start
# ============================================================================

POPPY_DIR      := $(BUILD)/bench/poppy
POPPY_SEED     ?= 1
POPPY_START    ?= 7

# ============================================================================
# File list
# ============================================================================

$(POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(POPPY_DIR)
	printf "%s\n" $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

# ============================================================================
# Runs
# ============================================================================

# Each run goes twice: four-state from X, and two-state from a random start of
# the design. Poppy exits 0 on a BENCH FAIL line, so the log is read as well.
.PHONY: bench-poppy
bench-poppy: $(POPPY_DIR)/files.f tb/e2e_tests.svh
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    for start in x random; do \
	        log=$(POPPY_DIR)/$$run.$$start.log; \
	        if [ $$start = random ]; then \
	            options="--two-state=random:$(POPPY_START) --two-state-module kullun_e2e"; \
	        else \
	            options=""; \
	        fi; \
	        begin=$$(date +%s.%N); \
	        poppy sim -f $(POPPY_DIR)/files.f -Itb -D E2E_DESIGN_CHECKS --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads 1 \
	            $$options +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	        status=$$?; \
	        seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	        last=$$(tail -1 $$log); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            verdict=pass; \
	        else \
	            verdict=FAIL; failed=$$((failed + 1)); \
	        fi; \
	        printf "%-12s %-6s %-4s %6.2f s\n" $$run $$start $$verdict $$seconds; \
	    done; \
	done; \
	echo "bench-poppy: $$failed runs failed, logs in $(POPPY_DIR)"; \
	[ $$failed -eq 0 ]
