# ============================================================================
# write_handoff_sdc.tcl : one sign-off mode's constraints, resolved
# ============================================================================

set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Read as sign-off reads them: extracted wires first, then the constraints
# behind the tree. Port delays then name the register clock pin nearest
# the mean arrival of this layout at the slow corner.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
