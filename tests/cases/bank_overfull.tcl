# ============================================================================
# bank_overfull.tcl               Utilization fault: 3,000 extra buffers
# ============================================================================

# Adds 3,000 unplaced BUFx12f cells to the bank, about a tenth of its core
# area. The utilization check must then fail.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
