# ============================================================================
# pdn_post.tcl                    Bank supply checks
# ============================================================================

# Both supplies must form one connected grid from the M6 pins down to the
# macro pins and rails, before any cell is placed.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Tracks for the top
# ----------------------------------------------------------------------------

source $::env(BANK_FLOW)/top_tracks.tcl
