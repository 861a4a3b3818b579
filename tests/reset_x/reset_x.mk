# ============================================================================
# reset_x.mk : top netlists from X through reset, sweep and a few ops
# ============================================================================

RESET_X_DIR              := $(NETLIST_CHECKS_DIR)/reset_x
RESET_X_STAGES           := synth place
RESET_X_ORDERS           := together ring_first
RESET_X_MODULES          := kullun_e2e node_slice msg_unit

.PHONY: reset-x $(addprefix reset-x-,$(RESET_X_STAGES)) reset-x-fault

# ============================================================================
# Runs
# ============================================================================

# Arguments: folder, netlist files, order, log
define reset_x_simulate
$(NETLIST_SIM) --top reset_x_tb tests/reset_x/reset_x_tb.sv $(2) $(SRAM_MODEL) $(CELL_MODELS) +order=$(3) > $(4) 2>&1
endef

# Arguments: stage, folder
define reset_x_prepare
@rm -rf $(2) && mkdir -p $(2)
@for module in $(RESET_X_MODULES); do \
    netlist=$(call netlist_of,$$module,$(1)); \
    test -s $$netlist || { echo "reset-x $(1) FAIL: $$netlist is missing"; exit 1; }; \
    $(call sim_copy,$$netlist,$(2)/$$module.v); \
done
endef

$(addprefix reset-x-,$(RESET_X_STAGES)): reset-x-%:
	$(call reset_x_prepare,$*,$(RESET_X_DIR)/$*)
	@failed=0; \
	for order in $(RESET_X_ORDERS); do \
	    log=$(RESET_X_DIR)/$*/$$order.log; \
	    $(call reset_x_simulate,$(RESET_X_DIR)/$*,$(foreach module,$(RESET_X_MODULES),$(RESET_X_DIR)/$*/$(module).v),$$order,$$log); \
	    status=$$?; \
	    grep -E '^(unknown .* samples|miss|credits)' $$log; \
	    result=$$(grep -E '^RESET X (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$${result#RESET X PASS}" != "$$result" ]; then \
	        echo "reset-x $* $$order PASS  $${result#*: }"; \
	    else \
	        echo "reset-x $* $$order FAIL  exit $$status  $${result:-no verdict in $$log}"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

reset-x: $(addprefix reset-x-,$(RESET_X_STAGES))

# ============================================================================
# Bad input
# ============================================================================

# The register behind op_credit loses its reset and its load in a copy of the
# synthesized top: its D input takes its own QN, so it keeps the X it starts
# with. The run that passes on the real netlist must fail on this one.
reset-x-fault:
	$(call reset_x_prepare,synth,$(RESET_X_DIR)/fault)
	@python3 tests/reset_x/hold_register.py $(RESET_X_DIR)/fault/kullun_e2e.v 'u_ingress.op_credit' \
	    $(RESET_X_DIR)/fault/kullun_e2e.broken.v
	@$(call reset_x_simulate,$(RESET_X_DIR)/fault,$(RESET_X_DIR)/fault/kullun_e2e.broken.v \
	    $(RESET_X_DIR)/fault/node_slice.v $(RESET_X_DIR)/fault/msg_unit.v,ring_first,$(RESET_X_DIR)/fault/broken.log); \
	status=$$?; \
	grep -E '^(unknown|miss)' $(RESET_X_DIR)/fault/broken.log | head -4; \
	result=$$(grep -E '^RESET X (PASS|FAIL)' $(RESET_X_DIR)/fault/broken.log | tail -1); \
	echo "$$result"; \
	if [ $$status -ne 0 ] && [ "$${result#RESET X FAIL}" != "$$result" ] && grep -q '^unknown op_credit' $(RESET_X_DIR)/fault/broken.log; then \
	    echo "reset-x-fault PASS  op_credit unknown on the broken copy"; \
	else \
	    echo "reset-x-fault FAIL  exit $$status on the broken copy"; exit 1; \
	fi
