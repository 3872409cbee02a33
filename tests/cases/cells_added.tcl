# ============================================================================
# cells_added.tcl                 Bad input: 1,000 hold buffers more
# ============================================================================

# The top gains 1,000 delay cells by the hold repair's names, which takes
# the released block over its bound of placed cells.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
for {set i 0} {$i < 1000} {incr i} {
  odb::dbInst_create $block $master hold[expr {990000 + $i}]
}
