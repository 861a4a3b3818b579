# ============================================================================
# formal.mk : property proofs for surviving mutants
# ============================================================================

FORMAL_DIR     := $(BUILD)/formal
FORMAL_TIMEOUT ?= 1800

FORMAL_CELLS   := rtl/common/sync_bit.v rtl/common/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# Arguments: name, harness, harness top, patch, module, probes, defines,
# engine, expected (pass or fail), and a last script command. The module is
# taken from the RTL as <module>_probe and from the patched copy as
# <module>_mutant, both with the probes as extra outputs.
define formal_proof
.PHONY: formal-$(1)
formal-$(1): formal/$(2) $(4) formal/probe_ports.py $(FORMAL_CELLS)
	@rm -rf $(FORMAL_DIR)/$(1)
	@mkdir -p $(FORMAL_DIR)/$(1)/src
	@cp -r rtl $(FORMAL_DIR)/$(1)/src/
	@$(if $(4),patch -s -d $(FORMAL_DIR)/$(1)/src -p1 < $(4))
	@source=$$$$(find rtl -name $(5).v); \
	python3 formal/probe_ports.py $$$$source $(FORMAL_DIR)/$(1)/$(5)_probe.v $(5) $(5)_probe $(6) && \
	python3 formal/probe_ports.py $(FORMAL_DIR)/$(1)/src/$$$$source $(FORMAL_DIR)/$(1)/$(5)_mutant.v $(5) $(5)_mutant $(6)
	@{ echo "[options]"; echo "mode prove"; echo "multiclock on"; echo; \
	   echo "[engines]"; echo "$(8)"; echo; \
	   echo "[script]"; \
	   echo "read -sv $(5)_probe.v $(5)_mutant.v $(foreach file,$(FORMAL_CELLS) $(FORMAL_EXTRA_$(5)),$(notdir $(file)))"; \
	   echo "read -formal $(addprefix -D,$(7)) $(2)"; \
	   echo "prep -top $(3)"; $(if $(10),echo "$(10)";) echo; \
	   echo "[files]"; \
	   for file in $(FORMAL_DIR)/$(1)/$(5)_probe.v $(FORMAL_DIR)/$(1)/$(5)_mutant.v \
	               $(FORMAL_CELLS) $(FORMAL_EXTRA_$(5)) formal/$(2); do realpath $$$$file; done; \
	} > $(FORMAL_DIR)/$(1)/proof.sby
	@cd $(FORMAL_DIR)/$(1) && timeout $(FORMAL_TIMEOUT) sby -f proof.sby > proof.log 2>&1; \
	status=$$$$?; \
	done_line=$$$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' proof.log | tail -1); \
	if [ $(9) = pass ] && [ $$$$status -eq 0 ] && [ "$$$$done_line" = "DONE (PASS, rc=0)" ]; then \
	    echo "formal-$(1) PASS  proved"; \
	elif [ $(9) = fail ] && [ $$$$status -eq 2 ] && [ "$$$$done_line" = "DONE (FAIL, rc=2)" ]; then \
	    echo "formal-$(1) PASS  failed as expected: $$$$(grep -m1 -o 'failed assertion .*' proof.log)"; \
	else \
	    echo "formal-$(1) FAIL  expected $(9), exit $$$$status, $$$${done_line:-no result}"; exit 1; \
	fi
endef

FORMAL_EXTRA_register_block := rtl/top/event_counter.v
FORMAL_EXTRA_msg_free_list  :=

REGISTER_PROBES := 3:probe_state=state 1:probe_request_seen=request_seen
REGISTER_INIT   := setundef -init -zero
REFILL_PROBES   := 1024:probe_free_bits=free_bits 1:probe_found_fire=found_fire 3:probe_queue_count=queue_count \
                   32:probe_fire_select=fire_select 32:probe_found_bit=found_bit

# ----------------------------------------------------------------------------
# Proofs and their faults
# ----------------------------------------------------------------------------

# Mutants 90 and 106 of the top against the RTL, under the conditions that
# the testbench checks, and once without each condition. Registers that no
# reset sets power up at 0 in both copies, so that the copies start alike.
$(eval $(call formal_proof,top_90,register_block_miter.sv,register_block_miter,tests/mutants/top_90.patch,register_block,$(REGISTER_PROBES),,abc pdr,pass,$(REGISTER_INIT)))
$(eval $(call formal_proof,top_106,register_block_miter.sv,register_block_miter,tests/mutants/top_106.patch,register_block,$(REGISTER_PROBES),,abc pdr,pass,$(REGISTER_INIT)))
$(eval $(call formal_proof,top_90-fault,register_block_miter.sv,register_block_miter,tests/mutants/top_90.patch,register_block,$(REGISTER_PROBES),NO_IDLE_REQUEST,abc pdr,fail,$(REGISTER_INIT)))
$(eval $(call formal_proof,top_106-fault,register_block_miter.sv,register_block_miter,tests/mutants/top_106.patch,register_block,$(REGISTER_PROBES),NO_PARTITION_BOUND,abc pdr,fail,$(REGISTER_INIT)))

# Refill rate of the free-ID prefetch on the RTL, and on a finder that
# waits for more room
$(eval $(call formal_proof,refill,free_list_refill.sv,free_list_refill,,msg_free_list,$(REFILL_PROBES),,abc pdr,pass))
$(eval $(call formal_proof,refill-fault,free_list_refill.sv,free_list_refill,tests/cases/refill_fault/finder_room.patch,msg_free_list,$(REFILL_PROBES),USE_MUTANT,smtbmc yices,fail))

FORMAL_PROOFS := top_90 top_106 top_90-fault top_106-fault refill refill-fault

.PHONY: formal
formal:
	$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target $(addprefix formal-,$(FORMAL_PROOFS))
