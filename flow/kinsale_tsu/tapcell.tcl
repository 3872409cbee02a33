# ============================================================================
# tapcell.tcl                     Top rows, taps and end caps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Removes the rows over a box (dbu) and keeps the pieces on either side.
proc cut_rows_over {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set left    [$box xMin]
    set right   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row

    set left_sites [expr {($x1 - $left) / $spacing}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $left_sites $spacing
    }
    set right_start [expr {$left + (($x2 - $left + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {($right - $right_start) / $spacing}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $spacing
    }
  }
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------

# The channels between the banks of a column carry wires only, so they get
# no rows, from the side edge of the core to the spine.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_NAME)} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
dict for {column boxes} $columns {
  set boxes [lsort -integer -index 0 $boxes]
  lassign [lindex $boxes 0] - - bank_left bank_right
  if {$bank_left - [$core xMin] < [$core xMax] - $bank_right} {
    set x1 [$core xMin]
    set x2 $bank_right
  } else {
    set x1 $bank_left
    set x2 [$core xMax]
  }
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set below [lindex $boxes [expr {$index - 1}] 1]
    set above [lindex $boxes $index 0]
    cut_rows_over $x1 $below $x2 $above
  }
}

# ----------------------------------------------------------------------------
# PLL halo
# ----------------------------------------------------------------------------

# No row, and so no tap or filler, within the PLL's halo.
set halo [expr {round($::env(TOP_PLL_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cluster_pll"} {
    set box [$inst getBBox]
    cut_rows_over [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Taps every 25 um in a checkerboard keep each cell well inside the kit's
# 30 um from a tap. End caps are taps too, so the short rows of the side
# strips are covered at both ends.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
