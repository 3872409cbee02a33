# ============================================================================
# place_checks.tcl                Constraint, macro and supply checks
# ============================================================================

# Runs after global placement and writes two reports for the gate that
# follows the flow: what check_setup finds, and the counts of illegal
# macros and of supply pins off their net.

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -loops -generated_clocks > $::env(REPORTS_DIR)/3_check_setup.rpt

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
  set grid 1
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must be fixed, lie inside the core on the manufacturing grid, and
# overlap no other macro.
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach {other lx ly ux uy} $boxes {
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_place_checks.rpt w]
puts $report "macro_faults [llength $macro_faults]"
puts $report "supply_faults [llength $supply_faults]"
foreach fault [concat $macro_faults [lrange $supply_faults 0 49]] {
  puts $report "  $fault"
}
close $report
