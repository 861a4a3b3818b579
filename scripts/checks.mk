# ============================================================================
# checks.mk : sign-off checks and the integration run
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,mutants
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

# ----------------------------------------------------------------------------
# Integration run
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so that one run lists every miss,
# and the run fails if any step failed.
CI_STEPS := function \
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
