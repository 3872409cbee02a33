# ============================================================================
# flat_timing.tcl                 Flat setup or hold across both levels
# ============================================================================

# Setup is judged at SS and hold at FF, in the mode that FLAT_MODE names.
# Exits with 1 on negative slack.
source scripts/flat_design.tcl

set side  [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]

report_checks -path_delay $side -group_path_count 3 -fields {fanout slew} -digits 1

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s %s: worst slack %.1f ps, TNS %.1f ps (at least 0): %s" \
  $::env(FLAT_MODE) $corner $check $worst $total $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
