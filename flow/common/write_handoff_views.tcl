# ============================================================================
# write_handoff_views.tcl : one corner's timing model and the abstract
# ============================================================================

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# One corner a session, so the model never takes another corner's
# clock-to-output. A top reads its partitions' models of the same corner.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Constraints behind the tree, without driving cells, which would enter
# every arc of the model
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# Timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib

# Abstract, once a level
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
}
