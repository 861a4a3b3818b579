# ============================================================================
# write_views.tcl : partition abstract and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, so the view never takes another corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Behind a tree, port delays count from the tree and the view carries the
# partition's own clock latency
set behind_tree [expr { [string index $::env(VIEW_STAGE) 0] >= 4 }]
set ::clock_tree_built $behind_tree

# The constraints without driving cells, which would enter every arc
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $behind_tree } {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
