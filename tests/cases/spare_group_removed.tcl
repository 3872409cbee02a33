# ============================================================================
# spare_group_removed.tcl         Bad input: one spare group taken out
# ============================================================================

# Cells around the group lose their spares within reach.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_g010_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_g010_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
