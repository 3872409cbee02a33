# ============================================================================
# macro_place.tcl                 Queue macros of the bank
# ============================================================================

# The two queue macros stand in one column near the spine side, one flush
# with the north core edge and one with the south. Their pins, all on the
# west edge in R0, face the head array in the west of the bank. The east
# column between the macros and the spine pins keeps the input registers and
# the append buffer, and the gap between the macros carries the broadcast
# and append word west to the heads.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# East column for the input registers and the append buffer. At 20 um the
# wires that cross to the heads over the south macro, where only M6 is
# free, left global routing a few tracks short there. Its rows stay well
# over the 14 um that a row needs for a tap.
set east_column 22.0

# Macro origins are snapped to 0.432 um, a multiple of the site width and of
# the M4 and M5 pitches, so that the pins sit on M4 tracks.
set snap 0.432

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 2} {
  utl::error FLW 901 "The bank needs two fakeram_256x64 macros, found [llength $macros]."
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set x [expr {floor(($core_right - $east_column - $macro_width) / $snap) * $snap}]
set y_north [expr {$core_top - $macro_height}]
set y_south $core_bottom

# The flow's own macro placer runs ahead of this script in any case. It
# locks the macros where it chose and leaves soft blockages around them.
# The blockages go, since the rows cut by the halos keep cells off the
# macros here.
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL" && [$owner getName] in $macros} {
    odb::dbBlockage_destroy $blockage
  }
}
# The macros are set by the database, since the placer's own command
# refuses a place that the other macro still holds where the flow's placer
# left it.
foreach name $macros y [list $y_north $y_south] {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
