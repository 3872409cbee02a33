# ============================================================================
# clock_root.tcl                  Root clock mux and lock catch beside the PLL
# ============================================================================

# The root mux of clk_core stands just below the PLL's halo, under its CLK
# pin, so the PLL output runs a few um to it and the tree starts there. It
# is fixed on the first free sites of the row below the halo.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_PLL_HALO) * $dbu)}]

set pll [lindex [get_cells -hierarchical *u_cluster_pll] 0]
set pll [$block findInst [get_full_name $pll]]
set clk [[$pll findITerm CLK] getBBox]
set target_x [expr {([$clk xMin] + [$clk xMax]) / 2}]
set target_y [expr {[[$pll getBBox] yMin] - $halo}]

set mux [$block findInst [get_full_name [get_cells -hierarchical *u_core_clock_mux.u_select]]]
set width [[$mux getMaster] getWidth]

# The highest row that ends below the halo and spans the pin.
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $target_y && [$box xMin] <= $target_x && [$box xMax] >= $target_x + $width} {
    if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} {
      set best $row
    }
  }
}
if {$best eq ""} {
  utl::error FLW 940 "No row below the PLL halo for the root clock mux."
}
set box  [$best getBBox]
set site [$best getSpacing]

# First free place to the right of the pin, past any tap.
set x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
set busy 1
while {$busy && $x + $width <= [$box xMax]} {
  set busy 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
        && [$other xMin] < $x + $width && [$other xMax] > $x} {
      set x [expr {[$box xMin] + (([$other xMax] - [$box xMin] + $site - 1) / $site) * $site}]
      set busy 1
      break
    }
  }
}

$mux setOrient [$best getOrient]
$mux setLocation $x [$box yMin]
$mux setPlacementStatus FIRM
utl::info FLW 941 [format "Root clock mux at (%.3f, %.3f)." [expr {$x / double($dbu)}] \
                     [expr {[$box yMin] / double($dbu)}]]

# Lock catch
source $::env(TOP_FLOW)/lock_catch.tcl
