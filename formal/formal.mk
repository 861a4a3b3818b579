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
# engine, expected (pass or fail), and the last script commands. The module
# is taken from the RTL as <module>_probe and from the patched copy as
# <module>_mutant, both with the probes as extra outputs. Where
# FORMAL_CUT_<module> names a cell's file and clock, both copies take the
# outputs of its instances as inputs and give their inputs as outputs.
# FORMAL_MODE_<name> and FORMAL_DEPTH_<name> set the mode and depth,
# FORMAL_FILES_<name> adds files that the script reads, and
# FORMAL_UNMATCHED_<name> lists wires for the file unmatched.
define formal_proof
.PHONY: formal-$(1)
formal-$(1): formal/$(2) $(4) formal/probe_ports.py formal/cut_cells.py $(FORMAL_CELLS) $(FORMAL_FILES_$(1))
	@rm -rf $(FORMAL_DIR)/$(1)
	@mkdir -p $(FORMAL_DIR)/$(1)/src
	@cp -r rtl $(FORMAL_DIR)/$(1)/src/
	@$(if $(4),patch -s -d $(FORMAL_DIR)/$(1)/src -p1 < $(4))
	@source=$$$$(find rtl -name $(5).v); \
	python3 formal/probe_ports.py $$$$source $(FORMAL_DIR)/$(1)/$(5)_probe.v $(5) $(5)_probe $(6) && \
	python3 formal/probe_ports.py $(FORMAL_DIR)/$(1)/src/$$$$source $(FORMAL_DIR)/$(1)/$(5)_mutant.v $(5) $(5)_mutant $(6)
	@$(if $(FORMAL_CUT_$(5)),for copy in probe mutant; do \
	    python3 formal/cut_cells.py $(FORMAL_DIR)/$(1)/$(5)_$$$$copy.v $(FORMAL_DIR)/$(1)/$(5)_$$$$copy.v $(FORMAL_CUT_$(5)) \
	        > /dev/null || exit 1; \
	done)
	@$(if $(FORMAL_UNMATCHED_$(1)),printf "%s\n" $(FORMAL_UNMATCHED_$(1)) > $(FORMAL_DIR)/$(1)/unmatched)
	@{ echo "[options]"; echo "mode $(or $(FORMAL_MODE_$(1)),prove)"; echo "multiclock on"; \
	   $(if $(FORMAL_DEPTH_$(1)),echo "depth $(FORMAL_DEPTH_$(1))";) echo; \
	   echo "[engines]"; echo "$(8)"; echo; \
	   echo "[script]"; \
	   echo "read -sv $(5)_probe.v $(5)_mutant.v $(foreach file,$(FORMAL_CELLS) $(FORMAL_EXTRA_$(5)),$(notdir $(file)))"; \
	   echo "read -formal $(addprefix -D,$(7)) $(2)"; \
	   echo "prep$(if $(3), -top $(3))"; $(if $(10),echo "$(10)";) echo; \
	   echo "[files]"; \
	   for file in $(FORMAL_DIR)/$(1)/$(5)_probe.v $(FORMAL_DIR)/$(1)/$(5)_mutant.v \
	               $(FORMAL_CELLS) $(FORMAL_EXTRA_$(5)) formal/$(2) $(FORMAL_FILES_$(1)) \
	               $(if $(FORMAL_UNMATCHED_$(1)),$(FORMAL_DIR)/$(1)/unmatched); do \
	    realpath $$$$file; \
	done; \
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
FORMAL_EXTRA_msg_unit       := rtl/msg/msg_admission.v rtl/msg/msg_free_list.v rtl/msg/msg_retire_queue.v
FORMAL_CUT_msg_unit         := rtl/common/sram_1r1w_128x64.v clk

REGISTER_PROBES := 3:probe_state=state 1:probe_request_seen=request_seen
REGISTER_INIT   := setundef -init -zero
MESSAGE_PROBES  := 1:probe_out_of_reset=reset_stage2

# Both sides are flattened and matched by wire name into one module that
# asserts every pair equal. The clock is turned into logic before the zero
# start, so that the sampling registers it adds also start alike.
MESSAGE_SIDES   := memory_map; flatten; \
                   equiv_make -make_assert -blacklist unmatched msg_unit_gold_side msg_unit_mutant_side msg_unit_equal; \
                   hierarchy -top msg_unit_equal; clk2fflogic; setundef -init -zero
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

# Mutant 91 of msg_unit against the RTL, wire by wire with the register
# files cut, under the verdict pairing that the testbench checks. The wire
# that the mutant changes is left unmatched, so that its readers are
# compared. The fault case searches for a difference without the pairing.
FORMAL_UNMATCHED_msg_unit_91       := u_unit.verdict_accept
FORMAL_DEPTH_msg_unit_91           := 2
FORMAL_UNMATCHED_msg_unit_91-fault := u_unit.verdict_accept
FORMAL_MODE_msg_unit_91-fault      := bmc
FORMAL_DEPTH_msg_unit_91-fault     := 40

$(eval $(call formal_proof,msg_unit_91,msg_unit_sides.sv,,tests/mutants/msg_unit_91.patch,msg_unit,$(MESSAGE_PROBES),VERDICT_PAIRING,smtbmc yices,pass,$(MESSAGE_SIDES)))
$(eval $(call formal_proof,msg_unit_91-fault,msg_unit_sides.sv,,tests/mutants/msg_unit_91.patch,msg_unit,$(MESSAGE_PROBES),DIFFERENCE_SEARCH,smtbmc yices,fail,$(MESSAGE_SIDES)))

# Mutant 9 of msg_unit against the RTL, the same way, with the ACK that the
# mutant writes at reset followed to its commit and masked where it stands.
# The conditions are a core reset of at least 8 cycles and no verdict while
# the clearing sweep runs. The fault case searches without the first.
RESET_ACK_UNMATCHED := $(foreach stage,8 9 10 11 12 13 14 15 16 17,u_unit.track_ack[$(stage)]) \
                       u_unit.recent_ack_valid u_unit.u_retire_queue.ack_valid u_unit.u_retire_queue.wait_current \
                       u_unit.u_retire_queue.wait_second u_unit.u_retire_queue.wait_push u_unit.u_retire_queue.head_wait \
                       u_unit.head_wait u_unit.ack_refused u_unit.update_total u_unit.update_word \
                       tap_track_ack tap_head_wait tap_ack_refused
RESET_ACK_SIDES     := memory_map; flatten; \
                       cd msg_unit_gold_side; script msg_unit_taps.ys; cd ..; \
                       cd msg_unit_mutant_side; script msg_unit_taps.ys; cd ..; \
                       equiv_make -make_assert -blacklist unmatched msg_unit_gold_side msg_unit_mutant_side msg_unit_equal; \
                       hierarchy -top msg_unit_equal; clk2fflogic; setundef -init -zero

FORMAL_UNMATCHED_msg_unit_9       := $(RESET_ACK_UNMATCHED)
FORMAL_FILES_msg_unit_9           := formal/msg_unit_taps.ys
FORMAL_DEPTH_msg_unit_9           := 2
FORMAL_UNMATCHED_msg_unit_9-fault := $(RESET_ACK_UNMATCHED)
FORMAL_FILES_msg_unit_9-fault     := formal/msg_unit_taps.ys
FORMAL_MODE_msg_unit_9-fault      := bmc
FORMAL_DEPTH_msg_unit_9-fault     := 40

$(eval $(call formal_proof,msg_unit_9,msg_unit_sides.sv,,tests/mutants/msg_unit_9.patch,msg_unit,$(MESSAGE_PROBES),RESET_ACK RESET_LENGTH SWEEP_SILENCE,smtbmc yices,pass,$(RESET_ACK_SIDES)))
$(eval $(call formal_proof,msg_unit_9-fault,msg_unit_sides.sv,,tests/mutants/msg_unit_9.patch,msg_unit,$(MESSAGE_PROBES),RESET_ACK SWEEP_SILENCE DIFFERENCE_SEARCH,smtbmc yices,fail,$(RESET_ACK_SIDES)))

# Refill rate of the free-ID prefetch on the RTL, and on a finder that
# waits for more room
$(eval $(call formal_proof,refill,free_list_refill.sv,free_list_refill,,msg_free_list,$(REFILL_PROBES),,abc pdr,pass))
$(eval $(call formal_proof,refill-fault,free_list_refill.sv,free_list_refill,tests/cases/refill_fault/finder_room.patch,msg_free_list,$(REFILL_PROBES),USE_MUTANT,smtbmc yices,fail))

# The message unit's proofs take about 10 minutes, so CI runs the quick
# set and make signoff every proof
FORMAL_QUICK  := top_90 top_106 top_90-fault top_106-fault refill refill-fault
FORMAL_PROOFS := $(FORMAL_QUICK) msg_unit_91 msg_unit_91-fault msg_unit_9 msg_unit_9-fault

.PHONY: formal formal-quick
formal:
	$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target $(addprefix formal-,$(FORMAL_PROOFS))

formal-quick:
	$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target $(addprefix formal-,$(FORMAL_QUICK))
