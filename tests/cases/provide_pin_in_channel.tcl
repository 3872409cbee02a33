# ============================================================================
# provide_pin_in_channel.tcl      Pin fault: prov3_valid beside a channel
# ============================================================================

# prov3_valid moves to the height of the channel above bank 3. The provide
# pin check must then fail.
set block [ord::get_db_block]
set bank  [[$block findInst u_bank3] getBBox]
set pin   [lindex [[$block findBTerm prov3_valid] getBPins] 0]
set box   [$pin getBBox]
set shift [expr {[$bank yMax] + 4 * [$block getDbUnitsPerMicron] - ([$box yMin] + [$box yMax]) / 2}]
foreach item [$pin getBoxes] {
  set layer [$item getTechLayer]
  set x1 [$item xMin]
  set x2 [$item xMax]
  set y1 [expr {[$item yMin] + $shift}]
  set y2 [expr {[$item yMax] + $shift}]
  odb::dbBox_destroy $item
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
}
