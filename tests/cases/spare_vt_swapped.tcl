# ============================================================================
# spare_vt_swapped.tcl            Bad input: two spares of another Vt
# ============================================================================

# A Vt swap changes the base layers, so the check must name both cells.
set block [ord::get_db_block]
foreach {name master} {spare_g000_INVx2_1 INVx2_ASAP7_75t_SL spare_g000_SDFHx1_1 SDFHx1_ASAP7_75t_L} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}
