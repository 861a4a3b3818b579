# ============================================================================
# tapcell.tcl : row cutting, end caps and well taps
# ============================================================================

# A tap every 25 um keeps every cell within the kit's 30 um of one
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
