# ============================================================================
# provide_route_removed.tcl       Route fault: one provide link unrouted
# ============================================================================

# The wires of the link of prov5_data[3] are removed from the port to the
# first gate. The provide route check must then fail.
set block [ord::get_db_block]
set net   [[$block findBTerm {prov5_data[3]}] getNet]
set seen  {}
while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
  lappend seen $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(BANK_NAME)} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [llength [[$iterm getInst] getITerms]] <= 4} {
          set next [$output getNet]
        }
      }
    }
  }
  set net $next
}
