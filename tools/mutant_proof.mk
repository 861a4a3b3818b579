# ============================================================================
# mutant_proof.mk : eqcheck proofs of surviving mutants
# ============================================================================

MUTANT_TABLE   := tests/mutants/proofs.txt
MUTANT_ROOT    := $(BUILD)/mutant_proofs
MUTANT_NAMES   := $(shell awk '!/^\#/ && NF == 3 {print $$1}' $(MUTANT_TABLE))
MUTANT_WALL_S  ?= 900

mutant_level    = $(shell awk '$$1 == "$(1)" {print $$2}' $(MUTANT_TABLE))
mutant_expected = $(shell awk '$$1 == "$(1)" {print $$3}' $(MUTANT_TABLE))

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------

# The mutant is planted in a copy of the RTL and synthesized at low effort.
# Job self proves that netlist equal to the mutant's RTL, so that synthesis
# kept the change. Job rtl compares it with the RTL of the repository: an
# equivalent mutant must pass, and a caught one must be found different.
# Arguments: name, level, expected verdict
define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): liberty tools/synth.tcl tools/equiv_job.tcl tests/mutants/$(1).patch
	@rm -rf $(MUTANT_ROOT)/$(1)
	@mkdir -p $(MUTANT_ROOT)/$(1)/src $(MUTANT_ROOT)/$(1)/synth $(MUTANT_ROOT)/$(1)/self/in $(MUTANT_ROOT)/$(1)/rtl/in
	@cp -r rtl constraints $(MUTANT_ROOT)/$(1)/src/
	@patch -s -d $(MUTANT_ROOT)/$(1)/src -p1 < tests/mutants/$(1).patch
	@root=$$$$(realpath $(MUTANT_ROOT)/$(1)); repo=$$$$(pwd); \
	libs="$$$$(realpath $$(SYNTH_LIBS) $$(SRAM_LIB) | tr '\n' ' ')"; \
	cd $$$$root/src && SYNTH_TOP=$(2) \
	CORE_PERIOD_PS=$$(SYNTH_PERIOD_PS) \
	SYNTH_SIGNOFF_PERIOD_PS=$$(SIGNOFF_PERIOD_PS) \
	SYNTH_OUT=$$$$root/synth \
	SYNTH_SDC=constraints/$(2).sdc \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=low \
	SYNTH_LIBS="$$$$libs" \
	SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$$(call design_files,$(2))" \
	gatesyn $$$$repo/tools/synth.tcl > $$$$root/synth/synth.log 2>&1 \
	    || { tail -20 $$$$root/synth/synth.log; echo "mutant-proof-$(1) FAIL  synthesis stopped"; exit 1; }
	@for job in self rtl; do \
	    cp $(MUTANT_ROOT)/$(1)/synth/$(2).v $(MUTANT_ROOT)/$(1)/$$$$job/in/net.v; \
	    cp -r $(MUTANT_ROOT)/$(1)/synth/stages $(MUTANT_ROOT)/$(1)/$$$$job/in/stages; \
	    tclsh tools/equiv_job.tcl $(MUTANT_ROOT)/$(1)/$$$$job/job.yaml $(2) clk \
	        "$$(ALL_VT_LIBS) $$(SRAM_LIB)" stages $$(THREADS) $(MUTANT_WALL_S); \
	done
	@root=$$$$(realpath $(MUTANT_ROOT)/$(1)); \
	libs="$$$$(realpath $$(ALL_VT_LIBS) $$(SRAM_LIB) | sed 's/^/--lib /' | tr '\n' ' ')"; \
	(cd $$$$root/src && gatesyn ref --top $(2) $$$$libs \
	    -o $$$$root/self/in/ref.v $$(call design_files,$(2))) > $$$$root/self/ref.log 2>&1 \
	    || { tail -20 $$$$root/self/ref.log; exit 1; }; \
	gatesyn ref --top $(2) $$$$libs \
	    -o $$$$root/rtl/in/ref.v $$(call design_files,$(2)) > $$$$root/rtl/ref.log 2>&1 \
	    || { tail -20 $$$$root/rtl/ref.log; exit 1; }
	@for job in self rtl; do \
	    (cd $$$$(realpath $(MUTANT_ROOT)/$(1)/$$$$job) && eqcheck --config job.yaml > run.log 2>&1; echo $$$$? > exit_status); \
	done
	@root=$(MUTANT_ROOT)/$(1); \
	self=$$$$(cat $$$$root/self/exit_status); rtl=$$$$(cat $$$$root/rtl/exit_status); \
	verdict=$$$$(grep -o 'Verdict: [A-Z-]*' $$$$root/rtl/run.log | tail -1); \
	if [ "$$$$self" != 0 ]; then \
	    echo "mutant-proof-$(1) FAIL  the netlist does not match the mutant's RTL (exit $$$$self)"; exit 1; \
	elif [ "$(3)" = equivalent ] && [ "$$$$rtl" = 0 ] && [ "$$$$verdict" = "Verdict: EQUIVALENT" ]; then \
	    echo "mutant-proof-$(1) PASS  equivalent to the RTL of $(2)"; \
	elif [ "$(3)" = different ] && [ "$$$$rtl" = 1 ] && [ "$$$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then \
	    echo "mutant-proof-$(1) PASS  found different: $$$$(grep -m1 -o 'Found difference for PO: [^ ]*' $$$$root/rtl/run.log)"; \
	else \
	    echo "mutant-proof-$(1) FAIL  expected $(3), eqcheck exit $$$$rtl, $$$${verdict:-no verdict}"; exit 1; \
	fi
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_proof,$(name),$(call mutant_level,$(name)),$(call mutant_expected,$(name)))))

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))
