# ============================================================================
# pdn_post.tcl                    Bumps and supply checks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The M9 straps of a net, as {xMin yMin xMax yMax} in dbu.
proc straps_of {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# A bump pin of the net on its M9 strap nearest to x, over the pad's length
# about y; nothing where no strap runs under the whole pad.
proc add_bump {net_name x y length} {
  set block [ord::get_db_block]
  set best {}
  foreach strap [straps_of $net_name] {
    lassign $strap x1 y1 x2 y2
    if {$y1 > $y - $length / 2 || $y2 < $y + $length / 2} {
      continue
    }
    set distance [expr {abs(($x1 + $x2) / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x1 $x2]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best - x1 x2

  set net  [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $x1 [expr {$y - $length / 2}] $x2 [expr {$y + $length / 2}]
  $pin setPlacementStatus FIRM
  return 1
}

# ----------------------------------------------------------------------------
# Core bumps
# ----------------------------------------------------------------------------

# VDD and VSS bumps stand on one regular array of 30.24 um, VDD where the
# row and column numbers add up to an even number and VSS where they add
# up to an odd one, so each rail has a bump every 42.8 um diagonally. A
# bump is modelled as a 16 um pin on the nearest strap of its net. None
# stands over the PLL or its halo.
set bump_pitch  [expr {round(30.24 * $dbu)}]
set bump_length [expr {round(16.0 * $dbu)}]

set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cluster_pll"} {
    set box  [$inst getBBox]
    set halo [expr {round($::env(TOP_PLL_HALO) * $dbu)}]
    set keep_out [list [expr {[$box xMin] - $halo - $bump_length / 2}] \
                       [expr {[$box yMin] - $halo - $bump_length / 2}] \
                       [expr {[$box xMax] + $halo + $bump_length / 2}] \
                       [expr {[$box yMax] + $halo + $bump_length / 2}]]
  }
}
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2

set die [$block getDieArea]
set bumps 0
for {set row 0} {($row + 1) * $bump_pitch < [$die yMax]} {incr row} {
  for {set column 0} {($column + 1) * $bump_pitch < [$die xMax]} {incr column} {
    set x [expr {($column + 1) * $bump_pitch}]
    set y [expr {($row + 1) * $bump_pitch}]
    if {$x > $keep_x1 && $x < $keep_x2 && $y > $keep_y1 && $y < $keep_y2} {
      continue
    }
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr bumps [add_bump $net $x $y $bump_length]
  }
}
utl::info FLW 930 "$bumps core bumps."

# ----------------------------------------------------------------------------
# PLL bumps
# ----------------------------------------------------------------------------

# The PLL's own pair stands over its upper edge, on the upper ends of its
# first VDDPLL and VSSPLL straps.
foreach net {VDDPLL VSSPLL} {
  set straps [straps_of $net]
  if {![llength $straps]} {
    utl::error FLW 931 "$net has no M9 strap."
  }
  lassign [lindex [lsort -integer -index 0 $straps] 0] x1 y1 x2 y2
  set length [expr {round(4.0 * $dbu)}]
  add_bump $net [expr {($x1 + $x2) / 2}] [expr {$y2 - $length / 2}] $length
}

# ----------------------------------------------------------------------------
# PLL area
# ----------------------------------------------------------------------------

# With its straps in place, the PLL's own area is closed to signals on M8
# and M9 as well. The blockage lets supply wires pass.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cluster_pll"} {
    set box [$inst getBBox]
    foreach layer {M8 M9} {
      set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $obstruction setExceptPGNetsObstruction
    }
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply must form one connected grid from its bumps down to the
# macro pins and rails, before any cell is placed.
foreach net {VDD VSS VDDPLL VSSPLL} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
