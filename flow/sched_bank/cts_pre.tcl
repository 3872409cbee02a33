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
# clocked well ahead of the registers. Each macro's clock comes through its
# clock gate, whose clock pin leaves the clock net here and joins a leaf of
# the register tree once it is built. A macro clocked from the port net
# directly is taken off in the same way.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]

set ::bank_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_pin [$inst findITerm clk]
  set net [$macro_pin getNet]
  set pin $macro_pin
  if {$net ne $clock_net} {
    set pin NULL
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
          && [[$gate findITerm CLK] getNet] eq $clock_net} {
        set pin [$gate findITerm CLK]
      }
    }
  }
  if {$pin eq "NULL"} {
    utl::error FLW 924 "Clock pin [$inst getName]/clk is neither on clk_core nor behind a clock gate on it."
  }
  lappend ::bank_macro_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] \
                                         [$inst getName] clk]
}
foreach pin $::bank_macro_clock_pins {
  lassign $pin name term
  [[$block findInst $name] findITerm $term] disconnect
  utl::info FLW 920 "Clock pin $name/$term taken off the tree for its build."
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $::env(BANK_FLOW)/../common/spares.tcl
insert_spare_groups $::env(SPARE_SPACING) $::env(SPARE_CELLS)
