# ============================================================================
# spares.tcl                      Spare cell groups for metal-only fixes
# ============================================================================

# SPARE_CELLS lists MASTER:COUNT pairs for one group and SPARE_SPACING the
# pitch of the groups. The groups stand on a checkerboard lattice, so that
# every point within the spacing of a lattice point (counted as wire runs,
# in x plus y) is served with half the groups that a square grid needs.

proc spare_rects {} {
  # Rows merged into rectangles of equal span
  set rects {}
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
    lassign $row x1 y1 x2 y2
    set merged 0
    for {set index 0} {$index < [llength $rects]} {incr index} {
      lassign [lindex $rects $index] rx1 ry1 rx2 ry2
      if {$rx1 == $x1 && $rx2 == $x2 && $ry2 == $y1} {
        lset rects $index [list $rx1 $ry1 $rx2 $y2]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend rects $row
    }
  }
  return $rects
}

# Nearest point of the rows to (x, y), kept margin x and y inside its
# rectangle where the rectangle allows, and its distance in x plus y.
proc spare_nearest {rects x y margin_x margin_y} {
  set best {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set lx [expr {min($x1 + $margin_x, ($x1 + $x2) / 2)}]
    set hx [expr {max($x2 - $margin_x, ($x1 + $x2) / 2)}]
    set ly [expr {min($y1 + $margin_y, ($y1 + $y2) / 2)}]
    set hy [expr {max($y2 - $margin_y, ($y1 + $y2) / 2)}]
    set cx [expr {min(max($x, $lx), $hx)}]
    set cy [expr {min(max($y, $ly), $hy)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $cx $cy $distance]
    }
  }
  return $best
}

proc spare_covered {centers x y reach} {
  foreach center $centers {
    if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Sites of every row, sampled on STEP in x and every fourth row in y
proc spare_samples {rects step} {
  set samples {}
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set row_height [$row_height dy]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    for {set y [expr {$y1 + $row_height / 2}]} {$y < $y2} {incr y [expr {4 * $row_height}]} {
      for {set x $x1} {$x <= $x2} {incr x $step} {
        lappend samples [list $x $y]
      }
      lappend samples [list $x2 $y]
    }
  }
  return $samples
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

# Lattice points on or near the rows are moved onto them; a point further
# than half the spacing from any row is dropped. Row sites that the lattice
# then leaves out of reach, at the edges of narrow regions, get a group of
# their own. ANCHORS are extra centres, such as the mean place of one
# clock's registers.
proc spare_centers {spacing anchors} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($spacing * $dbu)}]
  set rects  [spare_rects]
  set core   [$block getCoreArea]
  set margin_x [expr {round(3.0 * $dbu)}]
  set margin_y [expr {round(0.6 * $dbu)}]

  set centers {}
  foreach anchor $anchors {
    lassign [spare_nearest $rects {*}$anchor $margin_x $margin_y] x y
    lappend centers [list $x $y]
  }

  set columns [expr {int(ceil([$core dx] / double($reach))) + 1}]
  set rows    [expr {int(ceil([$core dy] / double($reach))) + 1}]
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      if {($column + $row) % 2} {
        continue
      }
      set x [expr {[$core xMin] + $column * $reach}]
      set y [expr {[$core yMin] + $row * $reach}]
      lassign [spare_nearest $rects $x $y $margin_x $margin_y] cx cy distance
      if {$distance > $reach / 2} {
        continue
      }
      if {[spare_covered $centers $cx $cy [expr {$reach / 2}]]} {
        continue
      }
      lappend centers [list $cx $cy]
    }
  }

  set lattice [llength $centers]
  set step [expr {round(2.0 * $dbu)}]
  set open {}
  foreach sample [spare_samples $rects $step] {
    if {![spare_covered $centers {*}$sample $reach]} {
      lappend open $sample
    }
  }

  # Each site left out gets the group, among places a little way into the
  # rows from it, that serves the most sites left out
  set shift [expr {$reach / 2}]
  while {[llength $open]} {
    lassign [lindex $open 0] x y
    set best {}
    foreach dx [list 0 -$shift $shift] {
      foreach dy [list 0 -$shift $shift] {
        lassign [spare_nearest $rects [expr {$x + $dx}] [expr {$y + $dy}] $margin_x $margin_y] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $reach} {
          continue
        }
        set served 0
        foreach sample $open {
          if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $reach} {
            incr served
          }
        }
        if {$best eq "" || $served > [lindex $best 2]} {
          set best [list $cx $cy $served]
        }
      }
    }
    lassign $best cx cy
    lappend centers [list $cx $cy]
    set left {}
    foreach sample $open {
      if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) > $reach} {
        lappend left $sample
      }
    }
    set open $left
  }
  utl::info FLW 943 "Spare groups: $lattice on the lattice, [expr {[llength $centers] - $lattice}] at region edges."
  return $centers
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every input is tied low through the group's own tie cell, but for the
# active-low set and reset pins of a flop, which are tied high, so that a
# spare flop sits cleared of neither. The clock pins are tied as well, so
# the spares are outside every clock. Outputs are left open.
proc insert_spare_groups {spacing cells {anchors {}}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]

  set members {}
  foreach entry $cells {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 940 "Spare cell $name is not in the libraries."
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members $master
    }
  }
  set tie_low  [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  set centers [spare_centers $spacing $anchors]
  set group 0
  foreach center $centers {
    lassign $center cx cy
    set prefix [format "spare_g%03d" $group]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set placed {}

    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_lo]
    [$tie findITerm L] connect $low
    lappend placed $tie
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tie_hi]
    [$tie findITerm H] connect $high
    lappend placed $tie

    set counts [dict create]
    foreach master $members {
      set kind [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $counts $kind]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set net [expr {[$mterm getName] in {SETN RESETN} ? $high : $low}]
        [$inst findITerm [$mterm getName]] connect $net
      }
      lappend placed $inst
    }

    # Two rows of cells about the centre, widest first
    set widths {}
    foreach inst $placed {
      lappend widths [list $inst [[$inst getMaster] getWidth]]
    }
    set line_width {0 0}
    set lines {{} {}}
    foreach item [lsort -integer -decreasing -index 1 $widths] {
      set line [expr {[lindex $line_width 0] <= [lindex $line_width 1] ? 0 : 1}]
      lset lines $line [concat [lindex $lines $line] [list [lindex $item 0]]]
      lset line_width $line [expr {[lindex $line_width $line] + [lindex $item 1]}]
    }
    foreach line {0 1} {
      set x [expr {$cx - [lindex $line_width $line] / 2}]
      set y [expr {$cy + ($line - 1) * $row_height}]
      foreach inst [lindex $lines $line] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }

    # A group whose centre lies in a placement region joins that region's
    # group, or detailed placement would move it out to the region's edge.
    foreach region_group [$block getGroups] {
      set region [$region_group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
          foreach inst $placed {
            $region_group addInst $inst
          }
        }
      }
    }
    incr group
  }
  global_connect

  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # Spares stay where they are and are left alone by every repair. The
  # flops are marked once the clock tree is built, since the tree builder
  # stops at a marked flop.
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  utl::info FLW 941 "Spare cells: $group groups, $count cells, spacing $spacing um."
}

proc keep_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Mean place of the registers of one clock, as an anchor for a group
proc clock_register_center {clock} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell [get_cells [all_registers -clock [get_clocks $clock]]] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 942 "No registers on clock $clock."
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
