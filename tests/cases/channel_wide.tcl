# ============================================================================
# channel_wide.tcl                Channel fault: bank 2 moved up by 4 um
# ============================================================================

# The channel between banks 0 and 2 widens to 12.64 um. The channel check
# must then fail.
set block [ord::get_db_block]
set bank  [$block findInst u_bank2]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]
