# ============================================================================
# pins.tcl                        Bank pin sides
# ============================================================================

# The bank is drawn as a left-hand bank: the spine is to the east and the
# cluster link leaves on the west. North and south edges face the
# neighbouring banks and carry no pins.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

set cluster_ports {}
set spine_ports   {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match disp_* $name]} {
    lappend cluster_ports $name
  } elseif {$name ne "clk_core"} {
    lappend spine_ports $name
  }
}

set_io_pin_constraint -pin_names $cluster_ports -region left:*
set_io_pin_constraint -pin_names $spine_ports   -region right:*

# The clock enters at the middle of the spine edge.
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names clk_core \
  -region right:[expr {$middle - 2}]-[expr {$middle + 2}]
