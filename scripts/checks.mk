# ============================================================================
# checks.mk : sign-off checks and the integration run
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_OUT     := $(BUILD)/signoff

# Early sign-off reads the placed slice and the other levels' netlists
EARLY_node_slice  = $(BUILD)/node_slice/place/node_slice.place.def
EARLY_msg_unit    = $(BUILD)/msg_unit/synth/msg_unit.v
EARLY_kullun_e2e  = $(BUILD)/kullun_e2e/synth/kullun_e2e.v

.PHONY: check ci $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# ----------------------------------------------------------------------------
# Sign-off on sources and early databases
# ----------------------------------------------------------------------------

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$*.function

$(addprefix early-,$(LEVELS)): early-%:
	test -f $(EARLY_$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(THREADS) --out $(SIGNOFF_OUT)/$*.early

# The levels' testbench and mutant runs go side by side, each on its own cores
.PHONY: function
function:
	$(MAKE) --no-print-directory -k -j $(words $(LEVELS)) --output-sync=target $(addprefix function-,$(LEVELS))

check: function $(addprefix early-,$(LEVELS))

# The RTL's own checks and proofs, run beside the sign-off runs in CI
.PHONY: rtl-checks function-and-rtl-checks
rtl-checks:
	@failed=""; \
	for step in bench mutant-proofs formal-quick; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "rtl-checks failed:$$failed"; exit 1; fi

function-and-rtl-checks:
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target function rtl-checks

# ----------------------------------------------------------------------------
# Integration run
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so that one run lists every miss,
# and the run fails if any step failed.
CI_STEPS := function-and-rtl-checks \
            synth-node_slice floorplan-node_slice place-node_slice equiv-place-node_slice \
            synth-msg_unit synth-kullun_e2e \
            $(addprefix early-,$(LEVELS)) \
            check-floorplan-node_slice check-floorplan-fault

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "==== failed:$$failed"; exit 1; fi; \
	echo "==== every step passed"

# ============================================================================
# Whole sign-off, the project's own measures and make signoff
# ============================================================================

MEASURES_DIR   := $(BUILD)/measures
MEASURES_FAULT := tests/cases/measures_fault
IR_SOURCES     := $(BUILD)/kullun_e2e/place/reports/asap7/kullun_e2e/base/ir_sources

.PHONY: $(addprefix signoff-,$(LEVELS)) power-sources measures measures-fault signoff

# The top's check 'levels' reads the partitions' whole runs: run them first
$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$*.whole

# Revision B0, from the frozen A0 layouts
.PHONY: $(addprefix signoff-b0-,$(LEVELS))
$(addprefix signoff-b0-,$(LEVELS)): signoff-b0-%:
	signoff run signoff/$*_b0.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$*_b0.whole

power-sources:
	python3 scripts/power_sources.py $(IR_SOURCES)_VDD.csv $(IR_SOURCES)_VSS.csv signoff/kullun_e2e.sources.toml

# SLVT shares come from each final netlist, channels from the floorplan check
# of the routed top
measure_inputs = $(foreach level,$(LEVELS),--report $(level)=$(1)/$(level).report.json --mix $(level)=$(1)/$(level).mix.txt) \
                 --floorplan $(1)/kullun_e2e.floorplan.log

# The floorplan check's own exit is left to measures.py, which reads every
# line of its log and fails on any miss that the pending list does not hold
measures:
	mkdir -p $(MEASURES_DIR)
	for level in $(LEVELS); do \
	    tclsh scripts/cell_mix.tcl $(BUILD)/$$level/final/$$level.v $$level > $(MEASURES_DIR)/$$level.mix.txt || exit 1; \
	    cp $(SIGNOFF_OUT)/$$level.whole/report.json $(MEASURES_DIR)/$$level.report.json || exit 1; \
	done
	test -s $(BUILD)/kullun_e2e/final/kullun_e2e.def
	-$(call check_floorplan,kullun_e2e,$(BUILD)/kullun_e2e/final/kullun_e2e.def,) > $(MEASURES_DIR)/kullun_e2e.floorplan.log 2>&1
	python3 scripts/measures.py $(call measure_inputs,$(MEASURES_DIR)) \
	    --flat-clock $(FLAT_CLOCK_DIR)/flat_clock_slow.rpt --pending signoff/pending --csv $(MEASURES_DIR)/measures.csv

# Every measure must fail on the faulty inputs, and registers without a clock
# must stop the clock measure
measures-fault:
	mkdir -p $(MEASURES_DIR)
	if python3 scripts/measures.py $(call measure_inputs,$(MEASURES_FAULT)) \
	    --flat-clock $(MEASURES_FAULT)/flat_clock_slow.rpt > $(MEASURES_DIR)/fault.log 2>&1; then \
	    echo "measures-fault FAIL: the measures passed faulty inputs"; exit 1; fi
	for measure in utilization_node_slice_pct utilization_msg_unit_pct slvt_node_slice_pct slvt_msg_unit_pct \
	               slvt_kullun_e2e_pct channel_widest_um scan_balance_kullun_e2e floorplan_pin_layers \
	               clock_register_spread_ps ir_drop_sum_pct; do \
	    grep -q "^FAIL   $$measure " $(MEASURES_DIR)/fault.log || { echo "measures-fault FAIL: $$measure passed"; exit 1; }; \
	done
	if python3 scripts/measures.py $(call measure_inputs,$(MEASURES_FAULT)) \
	    --flat-clock $(MEASURES_FAULT)/flat_clock_unclocked.rpt > $(MEASURES_DIR)/fault_unclocked.log 2>&1; then \
	    echo "measures-fault FAIL: unclocked registers passed"; exit 1; fi
	grep -q "registers with no clock arrival" $(MEASURES_DIR)/fault_unclocked.log
	@echo "measures-fault PASS: every measure failed on its faulty input"

# ----------------------------------------------------------------------------
# Further drc draws
# ----------------------------------------------------------------------------

# The drc check reads a sample of each die's 10 um windows. These targets run
# it on more seeds, outside make signoff, and count the windows that the
# whole run's draw and theirs read together.
DRC_SEEDS       ?= 2 3 4 5
DRC_WINDOW_CASE := tests/cases/drc_windows_fault

.PHONY: drc-windows-fault
drc-draws-%:
	for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$*.toml --only drc --seed $$seed --out $(SIGNOFF_OUT)/$*.drc-$$seed > $(SIGNOFF_OUT)/$*.drc-$$seed.log 2>&1 || exit 1; \
	    grep "  drc " $(SIGNOFF_OUT)/$*.drc-$$seed.log; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py $(SIGNOFF_OUT)/$*.whole $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/$*.drc-$(seed))

# A draw whose clips disagree with its note must stop the count
drc-windows-fault:
	if $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOW_CASE) > $(BUILD)/drc_windows_fault.log 2>&1; then \
	    echo "drc-windows-fault FAIL: the count passed a faulty draw"; exit 1; fi
	grep -q "clips against 36 in the note" $(BUILD)/drc_windows_fault.log
	@echo "drc-windows-fault PASS: the count failed on its faulty draw"

# From a clean checkout to GDS, then every level's sign-off and the project's
# own checks. Every step runs after a failure, and the run lists them all.
SIGNOFF_STEPS := layout ir-estimate-node_slice ir-estimate-msg_unit ir-estimate-kullun_e2e power-sources \
                 $(addprefix signoff-,$(LEVELS)) bench mutant-proofs formal netlist-checks flat-timing-routed flat-clock measures measures-fault \
                 $(addprefix freeze-a0-,$(LEVELS)) eco-kullun_e2e $(addprefix signoff-b0-,$(LEVELS)) \
                 $(addprefix disturbance-,$(LEVELS)) disturbance-fault $(addprefix supply-b0-,$(LEVELS)) supply-b0-fault \
                 equiv-b0 equiv-b0-fault flat-timing-b0 flat-timing-b0-routed handoff-a0 handoff-b0 check-handoff-fault

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "==== failed:$$failed"; exit 1; fi; \
	echo "==== every step passed"
