# ============================================================================
# pins.tcl                        Top-level pin sides
# ============================================================================

# The pins are constrained before the macros are placed, so the bank rows
# and the spine are worked out here from the core and the bank's outline,
# as the macro placement does.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

set bank        [[ord::get_db] findMaster $::env(BANK_NAME)]
set bank_width  [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

set spine_left  [expr {$core_left + $::env(TOP_SIDE_STRIP) + $bank_width}]
set spine_right [expr {$core_right - $::env(TOP_SIDE_STRIP) - $bank_width}]

proc ports_matching {patterns} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Bottom edge
# ----------------------------------------------------------------------------

# Declarations, the register port, the clocks, reset and test enter under
# the spine, where the declaration stage and register port sit. A margin of
# 2 um from each bank corner leaves room for the bank's lowest pins.
set bottom_ports [ports_matching {decl_* reg_* clk_ref clk_test clk_core_out rst_n
                                  test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $bottom_ports \
  -region bottom:[expr {$spine_left + 2}]-[expr {$spine_right - 2}]

# ----------------------------------------------------------------------------
# Side edges
# ----------------------------------------------------------------------------

# The cluster and provide links of bank N leave the side edge within the
# height of bank N: the left edge for even banks, the right edge for odd.
# Provide pins take the middle third of that height, so that each provide
# link crosses its bank on the M6 tracks that the bank leaves to the top,
# away from the channels.
for {set index 0} {$index < 8} {incr index} {
  set y [expr {$core_bottom + ($index / 2) * ($bank_height + $::env(TOP_CHANNEL))}]
  set edge [expr {$index % 2 ? "right" : "left"}]
  set_io_pin_constraint -pin_names [ports_matching [list disp${index}_*]] \
    -region $edge:[expr {$y + 1}]-[expr {$y + $bank_height - 1}]
  set_io_pin_constraint -pin_names [ports_matching [list prov${index}_*]] \
    -region $edge:[expr {$y + $bank_height / 3 + 1}]-[expr {$y + 2 * $bank_height / 3 - 1}]
}
