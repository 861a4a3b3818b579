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
