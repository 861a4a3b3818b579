# ============================================================================
# netlist_checks.mk : scan flush, reset from X and flat timing
# ============================================================================

NETLIST_CHECKS_DIR := $(BUILD)/netlist_checks
CELL_MODELS        := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODEL         := tb/models/fakeregfile_128x64.v

# Arguments: level, stage (synth or place)
netlist_of          = $(BUILD)/$(1)/$(2)/$(1)$(if $(filter place,$(2)),.place).v

# The kit models RVT cells alone. LVT and SLVT cells have the same function,
# so simulation copies of a netlist name them RVT.
sim_copy            = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)

include tests/scan/scan.mk
include tests/reset_x/reset_x.mk

# ============================================================================
# Flat timing of the top
# ============================================================================

FLAT_DIR           := $(NETLIST_CHECKS_DIR)/flat
FLAT_STAGE         ?= place
FLAT_DATABASE      ?= 3_place
FLAT_CLOCKS        ?= ideal
FLAT_CORNERS       := slow fast
FLAT_MODES         := func shift
FLAT_PATHS         ?= 100000
FLAT_ENV           ?=
FLAT_FAULT_PERIOD  := 800
FLAT_LEVELS        := kullun_e2e node_slice msg_unit
FLAT_INSTANCES     := u_msg:msg_unit u_slice0:node_slice u_slice1:node_slice u_slice2:node_slice u_slice3:node_slice

.PHONY: flat-parasitics flat-timing flat-timing-fault

# Placed levels have no extraction yet: each level writes the wire estimate
# of its own placement, one file a corner
flat-parasitics:
	@mkdir -p $(FLAT_DIR)
	@for level in $(FLAT_LEVELS); do \
	    test -s $(call results_dir,$$level)/$(FLAT_DATABASE).odb || { echo "flat-timing FAIL: no database $(FLAT_DATABASE) of $$level"; exit 1; }; \
	    $(call layout_make,$$level) run RUN_SCRIPT=$(abspath scripts/place_spef.tcl) RUN_LOG_NAME_STEM=place_spef \
	        SPEF_STAGE=$(FLAT_DATABASE) SPEF_FILE=$(abspath $(FLAT_DIR))/$$level.spef > $(FLAT_DIR)/$$level.spef.log 2>&1 \
	        || { echo "flat-timing FAIL: parasitics of $$level, see $(FLAT_DIR)/$$level.spef.log"; exit 1; }; \
	    for corner in $(FLAT_CORNERS); do \
	        test $(FLAT_DIR)/$${level}_$$corner.spef -nt $(call results_dir,$$level)/$(FLAT_DATABASE).odb \
	            || { echo "flat-timing FAIL: no $${corner} parasitics of $$level"; exit 1; }; \
	    done; \
	done

# Arguments: corner, mode, report, extra environment
define flat_session
libraries=$$($(call layout_make,node_slice) print-$$(echo $(1) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
[ -n "$$libraries" ] || { echo "flat-timing $(1) $(2) FAIL: no libraries"; exit 1; }; \
env $(4) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$(3) FLAT_LIBS="$$libraries" FLAT_TOP=kullun_e2e \
    FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call netlist_of,$(level),$(FLAT_STAGE)))" \
    FLAT_SDC=constraints/kullun_e2e.sdc FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(FLAT_PATHS) \
    FLAT_SPEF="- $(FLAT_DIR)/kullun_e2e_$(1).spef $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(pair))) $(FLAT_DIR)/$(word 2,$(subst :, ,$(pair)))_$(1).spef)" \
    $(PNR_EXE) -exit -no_splash scripts/flat_timing.tcl > $$(dirname $(3))/$$(basename $(3) .rpt).log 2>&1
endef

# Arguments: report; prints the session's verdict and fails on a miss
define flat_verdict
line=$$(grep -E '^setup_wns_ps' $(1) 2>/dev/null); \
setup=$$(echo "$$line" | awk '{print $$2}'); \
hold=$$(echo "$$line" | awk '{print $$6}'); \
name=$$(basename $(1) .rpt | tr _ ' '); \
if ! echo "$$setup $$hold" | grep -qE '^-?[0-9.]+ -?[0-9.]+$$' || ! grep -q '^hold: worst paths that cross' $(1); then \
    echo "flat-timing $$name FAIL  report incomplete, see $$(dirname $(1))/$$(basename $(1) .rpt).log"; false; \
elif awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then \
    echo "flat-timing $$name PASS  setup_wns_ps $$setup  hold_wns_ps $$hold  ($(FLAT_STAGE), $(FLAT_CLOCKS) clocks)"; \
else \
    echo "flat-timing $$name FAIL  setup_wns_ps $$setup  hold_wns_ps $$hold  ($(FLAT_STAGE), $(FLAT_CLOCKS) clocks)"; false; \
fi
endef

flat-timing: flat-parasitics
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        report=$(FLAT_DIR)/$${corner}_$$mode.rpt; \
	        rm -f $$report; \
	        $(call flat_session,$$corner,$$mode,$$report,$(FLAT_ENV)); \
	        $(call flat_verdict,$$report) || failed=$$((failed + 1)); \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# The same session at a period the design cannot meet must fail
flat-timing-fault: flat-parasitics
	@report=$(FLAT_DIR)/fault_slow_func.rpt; \
	rm -f $$report; \
	$(call flat_session,slow,func,$$report,CORE_PERIOD_PS=$(FLAT_FAULT_PERIOD)); \
	if $(call flat_verdict,$$report); then \
	    echo "flat-timing-fault FAIL  the session passed at $(FLAT_FAULT_PERIOD) ps"; exit 1; \
	else \
	    echo "flat-timing-fault PASS  the session failed at $(FLAT_FAULT_PERIOD) ps"; \
	fi

# Routed levels: the extracted parasitics of each final database, the same
# file for both corners because the kit has one set of RC rules
FLAT_ROUTED_DIR    := $(NETLIST_CHECKS_DIR)/flat_routed

.PHONY: flat-routed-parasitics flat-timing-routed
flat-routed-parasitics:
	@mkdir -p $(FLAT_ROUTED_DIR)
	@for level in $(FLAT_LEVELS); do \
	    test -s $(BUILD)/$$level/final/$$level.spef || { echo "flat-timing FAIL: no extracted parasitics of $$level"; exit 1; }; \
	    for corner in $(FLAT_CORNERS); do \
	        ln -sfn $(abspath $(BUILD))/$$level/final/$$level.spef $(FLAT_ROUTED_DIR)/$${level}_$$corner.spef; \
	    done; \
	done

flat-timing-routed: flat-routed-parasitics
	@$(MAKE) --no-print-directory -o flat-parasitics flat-timing FLAT_STAGE=final FLAT_CLOCKS=propagated FLAT_DIR=$(FLAT_ROUTED_DIR)

# Room for B0: the routed A0 levels timed flat at the B0 period. A miss is
# the ECO's work, so the figure is printed and only an incomplete report fails.
FLAT_B0_PERIOD := 1023.9

.PHONY: flat-timing-b0 flat-timing-b0-session
flat-timing-b0: flat-routed-parasitics
	@$(MAKE) --no-print-directory -o flat-parasitics flat-timing-b0-session FLAT_STAGE=final FLAT_CLOCKS=propagated FLAT_DIR=$(FLAT_ROUTED_DIR)

flat-timing-b0-session:
	@report=$(FLAT_DIR)/b0_slow_func.rpt; \
	rm -f $$report; \
	$(call flat_session,slow,func,$$report,CORE_PERIOD_PS=$(FLAT_B0_PERIOD)); \
	line=$$(grep -E '^setup_wns_ps' $$report 2>/dev/null); \
	setup=$$(echo "$$line" | awk '{print $$2}'); \
	echo "$$setup" | grep -qE '^-?[0-9.]+$$' || { echo "flat-timing-b0 FAIL  report incomplete, see $${report%.rpt}.log"; exit 1; }; \
	echo "flat-timing-b0 setup_wns_ps $$setup at $(FLAT_B0_PERIOD) ps (slow, func, routed A0)"

# Routed B0 levels: the ECO's netlists and extraction timed flat at the B0
# period, both corners and modes, with the same limits as A0
FLAT_B0_ROUTED_DIR := $(NETLIST_CHECKS_DIR)/flat_b0_routed

.PHONY: flat-b0-routed-parasitics flat-timing-b0-routed
flat-b0-routed-parasitics:
	@mkdir -p $(FLAT_B0_ROUTED_DIR)
	@for level in $(FLAT_LEVELS); do \
	    test -s $(BUILD)/$$level/b0/final/$$level.v || { echo "flat-timing FAIL: no B0 netlist of $$level"; exit 1; }; \
	    test -s $(BUILD)/$$level/b0/final/$$level.spef || { echo "flat-timing FAIL: no B0 extracted parasitics of $$level"; exit 1; }; \
	    for corner in $(FLAT_CORNERS); do \
	        ln -sfn $(abspath $(BUILD))/$$level/b0/final/$$level.spef $(FLAT_B0_ROUTED_DIR)/$${level}_$$corner.spef; \
	    done; \
	done

flat-timing-b0-routed: flat-b0-routed-parasitics
	@$(MAKE) --no-print-directory -o flat-parasitics flat-timing FLAT_STAGE=b0/final FLAT_CLOCKS=propagated \
	    FLAT_DIR=$(FLAT_B0_ROUTED_DIR) FLAT_ENV=CORE_PERIOD_PS=$(FLAT_B0_PERIOD)

# ============================================================================
# All netlist checks
# ============================================================================

.PHONY: netlist-checks
netlist-checks: scan-flush scan-flush-fault reset-x reset-x-fault flat-timing flat-timing-fault
