# ============================================================================
# post_floorplan.tcl : scan flops and the flow's own exceptions
# ============================================================================

source $::env(FLOW_DIR)/common/scan_replace.tcl
source $::env(FLOW_DIR)/common/flow_exceptions.tcl
