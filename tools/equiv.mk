# ============================================================================
# equiv.mk : eqcheck of each level's netlists against the RTL
# ============================================================================

EQUIV_WALL_S   ?= 1800

EQUIV_CLOCKS_node_slice := clk
EQUIV_CLOCKS_msg_unit   := clk
EQUIV_CLOCKS_kullun_e2e := clk ring_clk

# ----------------------------------------------------------------------------
# Job per level and netlist
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so each
# job runs in the real build folder with its inputs copied one folder below.
# Arguments: level, job name, netlist, stages folder or empty, and the ports
# that the layout adds, which the reference and the netlist copy leave out.
define equiv_job
.PHONY: equiv-$(2)
equiv-$(2): $(3) liberty tools/equiv_job.tcl scripts/drop_ports.tcl
	@rm -rf $(BUILD)/$(1)/equiv/$(2)
	@mkdir -p $(BUILD)/$(1)/equiv/$(2)/in
	@echo "equivalence of $(3) against the RTL of $(1)"
	@job=$$$$(realpath $(BUILD)/$(1)/equiv/$(2)); \
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(ALL_VT_LIBS) $$(SRAM_LIB)) \
	    $$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(5)) \
	    --findings $$$$job/in/ref.findings -o $$$$job/in/ref.v $$(call design_files,$(1)) \
	    > $$$$job/ref.log 2>&1 || { tail -20 $$$$job/ref.log; exit 1; }
	@tclsh scripts/drop_ports.tcl $(3) $(BUILD)/$(1)/equiv/$(2)/in/net.v $(5)
	@$(if $(4),cp -r $(4) $(BUILD)/$(1)/equiv/$(2)/in/stages)
	@tclsh tools/equiv_job.tcl $(BUILD)/$(1)/equiv/$(2)/job.yaml $(1) "$(EQUIV_CLOCKS_$(1))" \
	    "$$(ALL_VT_LIBS) $$(SRAM_LIB)" "$(4)" $$(THREADS) $(EQUIV_WALL_S)
	@cd $$$$(realpath $(BUILD)/$(1)/equiv/$(2)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$$$?; tail -5 run.log; echo "eqcheck $(2): exit $$$$status"; exit $$$$status
endef

# ----------------------------------------------------------------------------
# Synthesized netlists, and the slice after placement and scan
# ----------------------------------------------------------------------------

.PHONY: equiv
equiv: $(addprefix equiv-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval $(call equiv_job,$(level),$(level),$(BUILD)/$(level)/synth/$(level).v,$(BUILD)/$(level)/synth/stages,)))

$(eval $(call equiv_job,node_slice,place-node_slice,$(BUILD)/node_slice/place/node_slice.place.v,,scan_out))

# ----------------------------------------------------------------------------
# B0 netlists against the frozen A0 netlists
# ----------------------------------------------------------------------------

equiv_frozen_netlist = $(BUILD)/$(1)/a0_frozen/$(1).v
equiv_b0_netlist     = $(BUILD)/$(1)/b0/final/$(1).v
EQUIV_FAULT_LEVEL   := node_slice

# The partitions are black boxes at the top. Their ports are taken from the
# frozen netlists, as the module header and declarations up to the first wire.
# Arguments: level, job name, golden netlist, candidate netlist
define equiv_netlist_job
.PHONY: equiv-$(2)
equiv-$(2): liberty tools/equiv_job.tcl
	@rm -rf $(BUILD)/$(1)/equiv/$(2)
	@mkdir -p $(BUILD)/$(1)/equiv/$(2)/in
	@echo "equivalence of $(4) against $(3)"
	@for netlist in $(3) $(4) $$(foreach box,$$(BLACKBOXES_$(1)),$$(call equiv_frozen_netlist,$$(box))); do \
	    test -s $$$$netlist || { echo "eqcheck $(2): FAIL, no netlist $$$$netlist"; exit 1; }; \
	done
	@cp $(3) $(BUILD)/$(1)/equiv/$(2)/in/golden.v
	@cp $(4) $(BUILD)/$(1)/equiv/$(2)/in/net.v
	@{ echo "// black boxes of $(1): $$(or $$(BLACKBOXES_$(1)),none)"; \
	  for box in $$(BLACKBOXES_$(1)); do \
	    echo "(* blackbox *)"; \
	    sed -n '/^module /,/^ *wire /p' $(BUILD)/$$$$box/a0_frozen/$$$$box.v | grep -v '^ *wire '; \
	    echo "endmodule"; \
	  done; } > $(BUILD)/$(1)/equiv/$(2)/in/boxes.v
	@tclsh tools/equiv_job.tcl $(BUILD)/$(1)/equiv/$(2)/job.yaml $(1) "$(EQUIV_CLOCKS_$(1))" \
	    "$$(ALL_VT_LIBS) $$(SRAM_LIB)" "" $$(THREADS) $(EQUIV_WALL_S) netlist
	@cd $$$$(realpath $(BUILD)/$(1)/equiv/$(2)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$$$?; echo $$$$status > exit_status; \
	    verdict=$$$$(grep -o 'Verdict: .*' run.log | tail -1); \
	    echo "eqcheck $(2): exit $$$$status  $$$${verdict:-no verdict in run.log}"; \
	    [ $$$$status -eq 0 ] && [ "$$$${verdict#Verdict: EQUIVALENT (exit 0)}" != "$$$$verdict" ]
endef

.PHONY: equiv-b0 equiv-b0-fault
equiv-b0: $(addprefix equiv-b0-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval $(call equiv_netlist_job,$(level),b0-$(level),$(call equiv_frozen_netlist,$(level)),$(call equiv_b0_netlist,$(level)))))

# A B0 netlist with one AND turned into an OR must be found unequal (exit 1).
# No answer, a refused input or a crash does not count as found.
EQUIV_FAULT_NETLIST := $(BUILD)/$(EQUIV_FAULT_LEVEL)/equiv/b0-fault.v

$(eval $(call equiv_netlist_job,$(EQUIV_FAULT_LEVEL),b0-fault-run,$(call equiv_frozen_netlist,$(EQUIV_FAULT_LEVEL)),$(EQUIV_FAULT_NETLIST)))

equiv-b0-fault:
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@python3 tests/cases/equiv_fault/swap_gate.py $(call equiv_b0_netlist,$(EQUIV_FAULT_LEVEL)) $(EQUIV_FAULT_NETLIST)
	@rm -f $(BUILD)/$(EQUIV_FAULT_LEVEL)/equiv/b0-fault-run/exit_status
	@if $(MAKE) --no-print-directory equiv-b0-fault-run; then \
	    echo "equiv-b0-fault FAIL  the checker passed the changed netlist"; exit 1; \
	fi; \
	job=$(BUILD)/$(EQUIV_FAULT_LEVEL)/equiv/b0-fault-run; \
	status=$$(cat $$job/exit_status 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$job/run.log; then \
	    echo "equiv-b0-fault PASS  the checker found the changed gate: $$(grep -m1 -o 'suspect: [^,]*' $$job/run.log)"; \
	else \
	    echo "equiv-b0-fault FAIL  exit $${status:-none} is not a difference found"; exit 1; \
	fi
