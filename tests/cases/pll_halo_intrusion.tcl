# ============================================================================
# pll_halo_intrusion.tcl          Halo fault: a buffer 3 um below the PLL
# ============================================================================

# Places one buffer inside the PLL's halo. The halo check must then fail.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cluster_pll"} {
    set box [$inst getBBox]
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] halo_intruder]
$buffer setLocation [expr {[$box xMin] + 5 * $dbu}] [expr {[$box yMin] - 3 * $dbu}]
$buffer setPlacementStatus PLACED
