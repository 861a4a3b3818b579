# ============================================================================
# place_spef.tcl : estimated parasitics of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPEF_STAGE).odb $::env(SPEF_STAGE).sdc

# Wire estimates from placement stand in until the level is routed and extracted
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
