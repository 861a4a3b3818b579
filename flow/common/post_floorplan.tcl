# ============================================================================
# post_floorplan.tcl : scan flops and the flow's own exceptions
# ============================================================================

source $::env(FLOW_DIR)/common/scan_replace.tcl
source $::env(FLOW_DIR)/common/flow_exceptions.tcl

# Settings of the layout tool itself, which the database keeps for later stages
if { [info exists ::env(PNR_SETTINGS_TCL)] } {
  source $::env(PNR_SETTINGS_TCL)
}
