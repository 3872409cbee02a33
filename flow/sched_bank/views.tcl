# ============================================================================
# views.tcl                       Bank abstract and timing views
# ============================================================================

# Run by the router on its own, once for each corner, with that corner's
# libraries alone loaded: with several loaded, every view takes the slow
# corner's clock-to-output. VIEW_CORNER names the corner (ss, tt, ff),
# VIEW_LIBS its libraries, VIEW_ODB the final database and VIEW_DIR the
# folder written. The constraints are read without their driving cell.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set rules  $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $out

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# Every view is named after the database's own block, the configuration's
# bank module.
set design [[ord::get_db_block] getName]

set ::env(BANK_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners differ in their
# cells alone.
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# ----------------------------------------------------------------------------
# Tracks for the top
# ----------------------------------------------------------------------------

# The abstract blocks every layer that the bank uses. On M6 it opens the
# top's tracks again: each blockage of the floorplan, widened by a spacing
# on both sides, is left out of the M6 obstruction, so that a top wire on
# the track keeps its spacing from the bank's wires beside it. Those are
# plain wires, so the obstruction counts as one wire's width for spacing;
# as a wide shape it would need 0.072 um and close every track.
if {$corner eq "ss"} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set m6      [[ord::get_db_tech] findLayer M6]
  set spacing [$m6 getSpacing]
  set die     [$block getDieArea]

  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend corridors [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  set corridors [lsort -integer -index 0 $corridors]

  set width [format %.3f [expr {[$die dx] / double($dbu)}]]
  set rects {}
  set from  [$die yMin]
  foreach corridor $corridors {
    lassign $corridor bottom top
    if {$bottom > $from} {
      lappend rects [format "     RECT  0 %.3f %s %.3f ;" \
                       [expr {$from / double($dbu)}] $width [expr {$bottom / double($dbu)}]]
    }
    set from $top
  }
  if {$from < [$die yMax]} {
    lappend rects [format "     RECT  0 %.3f %s %.3f ;" \
                     [expr {$from / double($dbu)}] $width [expr {[$die yMax] / double($dbu)}]]
  }

  set file [open $out/$design.lef]
  set text [read $file]
  close $file
  set pattern "    LAYER M6 ;\n     RECT \[^\n\]*\n"
  if {[llength $corridors] == 0 || ![regexp $pattern $text]} {
    utl::error FLW 951 "No M6 obstruction or no top tracks to open in the abstract."
  }
  set rule_width [format %.3f [expr {[$m6 getWidth] / double($dbu)}]]
  regsub $pattern $text "    LAYER M6 DESIGNRULEWIDTH $rule_width ;\n[join $rects \n]\n" text
  set file [open $out/$design.lef w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 952 "Abstract: [llength $corridors] M6 tracks open to the top."
}
