# ============================================================================
# cts_pre.tcl                     Bank clock tree preparation
# ============================================================================

# Clock wires are estimated as M5, where the trunk runs, instead of the
# platform's figure for the thin layers.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Queue macros off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the two queue macros a branch of their own,
# clocked well ahead of the registers. Their clock pins leave the clock net
# here and join a leaf of the register tree once it is built.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]

set ::bank_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::bank_macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::bank_macro_clock_pins {
  lassign $pin name term
  [[$block findInst $name] findITerm $term] disconnect
  utl::info FLW 920 "Clock pin $name/$term taken off the tree for its build."
}
