# ============================================================================
# handoff.mk : integration views of every level for A0 and B0
# ============================================================================

HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_WORK       := $(BUILD)/handoff_work
HANDOFF_LEVELS     := node_slice msg_unit kullun_e2e
HANDOFF_PARTITIONS := node_slice msg_unit
HANDOFF_CORNERS    := slow fast typ
HANDOFF_MODES      := func shift
HANDOFF_SPEF_CORNERS := slow fast

# Core period of each revision (ps)
HANDOFF_PERIOD_A0  := 1066.6
HANDOFF_PERIOD_B0  := 1023.9

HANDOFF_SCRIPTS    := flow/common/write_handoff_views.tcl flow/common/write_handoff_sdc.tcl \
                      scripts/check_handoff.py flow/handoff.mk

# ============================================================================
# Inputs and outputs by level and revision
# ============================================================================

# B0 is the timing ECO on the frozen A0 database, written beside it
handoff_source     = $(if $(filter B0,$(2)),$(BUILD)/$(1)/b0/final,$(BUILD)/$(1)/final)
handoff_out        = $(HANDOFF_DIR)/$(2)/$(1)
handoff_work       = $(HANDOFF_WORK)/$(2)/$(1)
handoff_inputs     = $(foreach kind,odb gds v spef,$(call handoff_source,$(1),$(2))/$(1).$(kind)) $(SDC_$(1))
handoff_is_top     = $(filter kullun_e2e,$(1))
handoff_sums       = $(call handoff_out,$(1),$(2))/$(1).sha1

# The top is modelled with its partitions' views of the same revision
handoff_partition_sums = $(if $(call handoff_is_top,$(1)),$(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_sums,$(level),$(2))))
handoff_partition_libs = $(if $(call handoff_is_top,$(1)),$(foreach level,$(HANDOFF_PARTITIONS),$(abspath $(call handoff_out,$(level),$(2)))/$(level)_$(3).lib))

# A layout session on the level's settings, with its logs in the hand-off's
# work folder, so the level's own layout folder is only read
handoff_make       = $(call layout_make,$(1)) WORK_HOME=$(abspath $(call handoff_work,$(1),$(2))) \
                     HANDOFF_DB=$(abspath $(call handoff_source,$(1),$(2)))/$(1).odb \
                     HANDOFF_SPEF=$(abspath $(call handoff_source,$(1),$(2)))/$(1).spef \
                     HANDOFF_SDC=$(abspath $(SDC_$(1))) HANDOFF_DIR=$(abspath $(call handoff_out,$(1),$(2))) \
                     CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(2))

# Cell and register-file Liberty of a corner, as the slice's settings list them
handoff_print      = $(call layout_make,node_slice) print-

.PHONY: handoff-a0 handoff-b0 handoff-FORCE check-handoff-fault
.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-a0-$(level) handoff-b0-$(level))

handoff-FORCE:

# ============================================================================
# Views of one level and revision
# ============================================================================

# The checksums of the inputs are rewritten only when one changes, so an
# unchanged layout writes no view again. The layout's own rules are never
# prerequisites here: the hand-off follows the layout and never starts it.
define handoff_rules

$(call handoff_work,$(1),$(2))/inputs.sha: $(call handoff_partition_sums,$(1),$(2)) handoff-FORCE
	@mkdir -p $$(@D)
	@if ! sha1sum $(call handoff_inputs,$(1),$(2)) $(HANDOFF_SCRIPTS) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(2),$(corner))) > $$@.new; then \
	  rm -f $$@.new; echo "handoff: an input of $(1) $(2) is missing"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi

$(call handoff_sums,$(1),$(2)): $(call handoff_work,$(1),$(2))/inputs.sha
	rm -rf $(call handoff_out,$(1),$(2))
	mkdir -p $(call handoff_out,$(1),$(2))

	# Layout, netlist and extraction as the layout wrote them
	cp $(call handoff_source,$(1),$(2))/$(1).gds $(call handoff_out,$(1),$(2))/$(1).gds
	cp $(call handoff_source,$(1),$(2))/$(1).v $(call handoff_out,$(1),$(2))/$(1).v
	for corner in $(HANDOFF_SPEF_CORNERS); do \
	  cp $(call handoff_source,$(1),$(2))/$(1).spef $(call handoff_out,$(1),$(2))/$(1)_$$$$corner.spef || exit 1; \
	done

	# Timing models and abstract, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  libraries=$$$$($(handoff_print)$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
	  test -n "$$$$libraries" || exit 1; \
	  $(call handoff_make,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/common/write_handoff_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$$$corner HANDOFF_CORNER=$$$$corner \
	    HANDOFF_LIBS="$$$$libraries $(call handoff_partition_libs,$(1),$(2),$$$$corner)" || exit 1; \
	  test -s $(call handoff_out,$(1),$(2))/$(1)_$$$$corner.lib || exit 1; \
	done

	# Constraints of each sign-off mode, read at the slow corner
	libraries=$$$$($(handoff_print)SLOW_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
	test -n "$$$$libraries" || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_make,$(1),$(2)) run RUN_SCRIPT=$(abspath flow/common/write_handoff_sdc.tcl) \
	    RUN_LOG_NAME_STEM=sdc_$$$$mode SIGNOFF_MODE=$$$$mode \
	    HANDOFF_LIBS="$$$$libraries $(call handoff_partition_libs,$(1),$(2),slow)" || exit 1; \
	  test -s $(call handoff_out,$(1),$(2))/$(1)_$$$$mode.sdc || exit 1; \
	done

	set -o pipefail; $(PYTHON_EXE) scripts/check_handoff.py --level $(1) --period-ps $(HANDOFF_PERIOD_$(2)) \
	  $(call handoff_out,$(1),$(2)) | tee $(call handoff_work,$(1),$(2))/check.log
	cd $(call handoff_out,$(1),$(2)) && sha1sum $(1).* $(1)_* > $(abspath $(call handoff_work,$(1),$(2)))/sums
	mv $(call handoff_work,$(1),$(2))/sums $(call handoff_sums,$(1),$(2))

handoff-$(if $(filter A0,$(2)),a0,b0)-$(1): $(call handoff_sums,$(1),$(2))

endef

$(foreach revision,A0 B0,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(revision)))))

# ============================================================================
# Every level of a revision
# ============================================================================

handoff-a0: $(addprefix handoff-a0-,$(HANDOFF_LEVELS))
handoff-b0: $(addprefix handoff-b0-,$(HANDOFF_LEVELS))

# ============================================================================
# Fault case of the view check
# ============================================================================

# The check must fail on a slice whose fast model is the slow one, whose
# abstract lost a pin and whose shift constraints run at the core period
HANDOFF_FAULT_DIR  := $(HANDOFF_WORK)/fault/node_slice

check-handoff-fault:
	test -s $(call handoff_sums,node_slice,A0)
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)
	cp $(call handoff_out,node_slice,A0)/node_slice* $(HANDOFF_FAULT_DIR)
	cp $(HANDOFF_FAULT_DIR)/node_slice_slow.lib $(HANDOFF_FAULT_DIR)/node_slice_fast.lib
	sed -i 's/^library (node_slice_slow)/library (node_slice_fast)/' $(HANDOFF_FAULT_DIR)/node_slice_fast.lib
	sed -i '/^  PIN ack_in_credit$$/,/^  END ack_in_credit$$/d' $(HANDOFF_FAULT_DIR)/node_slice.lef
	sed -i 's/-period 10000\.0*/-period 1066.6/' $(HANDOFF_FAULT_DIR)/node_slice_shift.sdc
	if $(PYTHON_EXE) scripts/check_handoff.py --level node_slice --period-ps $(HANDOFF_PERIOD_A0) \
	    $(HANDOFF_FAULT_DIR) > $(HANDOFF_WORK)/fault/check.log 2>&1; then \
	  echo "the view check passed faulty views"; exit 1; fi
	grep -q "^FAIL  lef_pins" $(HANDOFF_WORK)/fault/check.log
	grep -q "^FAIL  corner_order" $(HANDOFF_WORK)/fault/check.log
	grep -q "^FAIL  sdc_shift" $(HANDOFF_WORK)/fault/check.log
	grep "^FAIL" $(HANDOFF_WORK)/fault/check.log

# ============================================================================
# Integration tables
# ============================================================================

# The tables of doc/integration.rst follow the final layouts. When a layout
# or the sign-off power changes, name the run that made it here.
INTEGRATION_RUN_node_slice ?= route-slice-12
INTEGRATION_RUN_msg_unit   ?= route-msg-13
INTEGRATION_RUN_kullun_e2e ?= route-top-15
INTEGRATION_VOLTS          ?= 0.70
INTEGRATION_POWER_A0_MW    ?= 167.11
INTEGRATION_POWER_A0_RUN   ?= sign-off run signoff-top-5
INTEGRATION_POWER_B0_MW    ?= 173.72
INTEGRATION_POWER_B0_RUN   ?= signoff-top-b0-6

.PHONY: integration-pins

integration-pins:
	$(PYTHON_EXE) scripts/pin_table.py --top-def $(BUILD)/kullun_e2e/final/kullun_e2e.def \
	  $(foreach level,$(HANDOFF_PARTITIONS),--partition-def $(level)=$(BUILD)/$(level)/final/$(level).def) \
	  --summary $(BUILD)/kullun_e2e/final/kullun_e2e.summary.rpt --sources signoff/kullun_e2e.sources.toml \
	  --power "A0=$(INTEGRATION_POWER_A0_MW)=$(INTEGRATION_POWER_A0_RUN)" \
	  $(if $(INTEGRATION_POWER_B0_MW),--power "B0=$(INTEGRATION_POWER_B0_MW)=$(INTEGRATION_POWER_B0_RUN)") \
	  --power-volts $(INTEGRATION_VOLTS) \
	  $(foreach level,$(HANDOFF_LEVELS),--run "$(level)=$(INTEGRATION_RUN_$(level))") --output doc/integration_pins.rst
