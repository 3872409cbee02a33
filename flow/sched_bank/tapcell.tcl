# ============================================================================
# tapcell.tcl                     Bank taps and end caps
# ============================================================================

# Taps every 25 um in a checkerboard keep each cell well inside the kit's
# 30 um from a tap. Rows are cut 2 um from the macros, and row pieces too
# short for a tap are dropped.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
