# ============================================================================
# top_tracks.tcl                  M6 tracks kept for the top
# ============================================================================

# Every third M6 track over the bank belongs to the top, which runs the
# provide links and other spine wires across the bank there. Each such track
# gets a blockage of one wire's width across the whole bank, so the bank's
# router leaves it and its spacing free. Tracks that would come within a
# spacing of the bank's M6 supply straps are left to the bank, since no top
# wire can pass there. The abstract opens the same tracks to the top.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer M6]
set grid  [$block findTrackGrid $layer]
set die   [$block getDieArea]

set width   [$layer getWidth]
set share   3

# Supply straps on M6, each with the spacing that its width needs, which is
# more than a plain wire's
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        set clearance [$layer getSpacing [$box getDY] [$box getDX]]
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

set kept    0
set skipped 0
set index   0
foreach y [$grid getGridY] {
  incr index
  if {$index % $share != 0} {
    continue
  }
  set bottom [expr {$y - $width / 2}]
  set top    [expr {$y + $width / 2}]
  set clear  1
  foreach strap $straps {
    lassign $strap strap_bottom strap_top
    if {$top > $strap_bottom && $bottom < $strap_top} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr skipped
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
  incr kept
}

utl::info FLW 950 "M6: $kept tracks kept for the top, $skipped more left to the bank beside its supply straps."
