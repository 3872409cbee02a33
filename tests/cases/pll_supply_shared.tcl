# ============================================================================
# pll_supply_shared.tcl           Supply fault: a tap cell on VDDPLL
# ============================================================================

# The first tap cell's VDD pin moves to VDDPLL. The PLL supply check must
# then fail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] connect [$block findNet VDDPLL]
    break
  }
}
