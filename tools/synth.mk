# ============================================================================
# synth.mk : gatesyn synthesis of every level
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
KIT_DIR        ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB        := $(KIT_DIR)/lib/NLDM
LIB_DIR        := $(BUILD)/lib

SYNTH_VT       ?= LVT RVT
SYNTH_CORNER   ?= SS
SYNTH_EFFORT   ?= high

# Synthesis aims at the B0 clock, so that A0 leaves room for the B0 timing ECO.
# Slack is also reported at the A0 clock of sign-off.
SYNTH_PERIOD_PS   ?= 1023.9
SIGNOFF_PERIOD_PS ?= 1066.6

# ----------------------------------------------------------------------------
# Libraries, gunzipped into the build
# ----------------------------------------------------------------------------

# LVT first: it sets the units and the tie cells, and the flops take it
cell_libs = $(foreach vt,$(2), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SRAM_LIB       := $(KIT_LIB)/fakeregfile_128x64.lib
SYNTH_LIBS     := $(call cell_libs,$(SYNTH_CORNER),$(SYNTH_VT))

# Layout repair may use every threshold, so later netlists need all three
ALL_VT_LIBS    := $(call cell_libs,$(SYNTH_CORNER),LVT RVT SLVT)

.PHONY: liberty
liberty: $(ALL_VT_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

BLACKBOXES_node_slice :=
BLACKBOXES_msg_unit   :=
BLACKBOXES_kullun_e2e := node_slice msg_unit

# The top reads the partitions' timing views once the layout has written them
VIEWS_kullun_e2e = $(wildcard $(BUILD)/node_slice/views/node_slice_slow.lib \
                              $(BUILD)/msg_unit/views/msg_unit_slow.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

define synth_level
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1).sdc tools/synth.tcl scripts/cell_mix.tcl \
                            $(call design_files,$(1)) $(SYNTH_LIBS) $(SRAM_LIB) $(VIEWS_$(1))
	@rm -rf $(BUILD)/$(1)/synth
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1) into $(BUILD)/$(1)/synth"
	@SYNTH_TOP=$(1) \
	CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_SIGNOFF_PERIOD_PS=$(SIGNOFF_PERIOD_PS) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIB) $(VIEWS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_FILES="$(call design_files,$(1))" \
	gatesyn --run-record $(BUILD)/$(1)/synth/run.txt tools/synth.tcl \
	    > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(BUILD)/$(1)/synth/synth.log || true
	@tclsh scripts/cell_mix.tcl $$@ $(1) | tee $(BUILD)/$(1)/synth/cell_mix.txt
	@echo "at $(SYNTH_PERIOD_PS) ps:"; cat $(BUILD)/$(1)/synth/slack.txt
	@echo "at $(SIGNOFF_PERIOD_PS) ps:"; cat $(BUILD)/$(1)/synth/slack_signoff.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
