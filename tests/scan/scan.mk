# ============================================================================
# scan.mk : shift through every scan chain of a level
# ============================================================================

SCAN_DIR                 := $(NETLIST_CHECKS_DIR)/scan
SCAN_STAGE               ?= place
SCAN_MODULES_node_slice  := node_slice
SCAN_MODULES_msg_unit    := msg_unit
SCAN_MODULES_kullun_e2e  := kullun_e2e node_slice msg_unit
SCAN_FAULT_CHAIN         := 1

scan_report               = $(BUILD)/$(1)/place/reports/asap7/$(1)/base/scan_chains.rpt

.PHONY: scan-flush $(addprefix scan-flush-,$(LEVELS)) scan-flush-fault

# ============================================================================
# Chain table and simulation copies
# ============================================================================

# Arguments: level, folder. Lengths are checked against the stitch reports.
define scan_prepare
@rm -rf $(2) && mkdir -p $(2)
@for module in $(SCAN_MODULES_$(1)); do \
    netlist=$(call netlist_of,$$module,$(SCAN_STAGE)); \
    test -s $$netlist || { echo "scan-flush $(1) FAIL: $$netlist is missing"; exit 1; }; \
    test -s $(call scan_report,$$module) || { echo "scan-flush $(1) FAIL: $(call scan_report,$$module) is missing"; exit 1; }; \
    $(call sim_copy,$$netlist,$(2)/$$module.v); \
done
@python3 tests/scan/scan_chains.py $(foreach module,$(SCAN_MODULES_$(1)),$(2)/$(module).v) --top $(1) \
    $(foreach module,$(SCAN_MODULES_$(1)),--expect $(module)=$(call scan_report,$(module))) \
    --header $(2)/scan_chains.svh --wrapper $(2)/scan_dut.sv > $(2)/trace.log; \
    status=$$?; grep '^chain' $(2)/trace.log; \
    if [ $$status -ne 0 ]; then echo "scan-flush $(1) FAIL: $$(tail -1 $(2)/trace.log)"; exit 1; fi
endef

# Arguments: level, folder, netlist files, log
define scan_simulate
$(NETLIST_SIM) --top scan_flush_tb -I$(2) tests/scan/scan_flush_tb.sv $(2)/scan_dut.sv $(3) \
    $(SRAM_MODEL) $(CELL_MODELS) > $(4) 2>&1
endef

# ============================================================================
# Levels
# ============================================================================

$(addprefix scan-flush-,$(LEVELS)): scan-flush-%:
	$(call scan_prepare,$*,$(SCAN_DIR)/$*)
	@$(call scan_simulate,$*,$(SCAN_DIR)/$*,$(foreach module,$(SCAN_MODULES_$*),$(SCAN_DIR)/$*/$(module).v),$(SCAN_DIR)/$*/sim.log); \
	status=$$?; \
	grep -E '^chain [0-9]+  length' $(SCAN_DIR)/$*/sim.log; \
	result=$$(grep -E '^SCAN FLUSH (PASS|FAIL)' $(SCAN_DIR)/$*/sim.log | tail -1); \
	lengths=$$(sed -n 's/^TRACE PASS [^:]*: [0-9]* chains, lengths //p' $(SCAN_DIR)/$*/trace.log); \
	if [ $$status -eq 0 ] && [ "$${result#SCAN FLUSH PASS}" != "$$result" ]; then \
	    echo "scan-flush $* PASS  chain lengths $$lengths  $${result#*: }"; \
	else \
	    echo "scan-flush $* FAIL  exit $$status  $${result:-no verdict in $(SCAN_DIR)/$*/sim.log}"; exit 1; \
	fi

scan-flush: $(addprefix scan-flush-,$(LEVELS))

# ============================================================================
# Bad input
# ============================================================================

# A copy of the slice whose chain skips one flop must fail both the trace and
# the shift, which still expects the stitched length
scan-flush-fault:
	$(call scan_prepare,node_slice,$(SCAN_DIR)/fault)
	@python3 tests/scan/scan_chains.py $(SCAN_DIR)/fault/node_slice.v --top node_slice \
	    --break-chain $(SCAN_FAULT_CHAIN) --broken $(SCAN_DIR)/fault/node_slice.broken.v
	@python3 tests/scan/scan_chains.py $(SCAN_DIR)/fault/node_slice.broken.v --top node_slice \
	    > $(SCAN_DIR)/fault/trace_broken.log; \
	trace=$$?; \
	$(call scan_simulate,node_slice,$(SCAN_DIR)/fault,$(SCAN_DIR)/fault/node_slice.broken.v,$(SCAN_DIR)/fault/sim_broken.log); \
	simulation=$$?; \
	tail -1 $(SCAN_DIR)/fault/trace_broken.log; \
	grep -E '^chain [0-9]+  length|^SCAN FLUSH' $(SCAN_DIR)/fault/sim_broken.log; \
	if [ $$trace -ne 0 ] && grep -q '^TRACE FAIL' $(SCAN_DIR)/fault/trace_broken.log \
	    && [ $$simulation -ne 0 ] && grep -q '^SCAN FLUSH FAIL' $(SCAN_DIR)/fault/sim_broken.log; then \
	    echo "scan-flush-fault PASS  the broken chain failed the trace and the shift"; \
	else \
	    echo "scan-flush-fault FAIL  trace exit $$trace, shift exit $$simulation on a broken chain"; exit 1; \
	fi
