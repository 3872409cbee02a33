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

# Worst path from a queue macro, whose clock-to-output shows the derate
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set macro_paths [find_timing_paths -from $macros -path_delay $side -group_path_count 1]
if {![llength $macros] || ![llength $macro_paths]} {
  puts "FLAT $::env(FLAT_MODE) $corner $check from a queue macro: no path from [llength $macros] macros: FAIL"
  exit 1
}
report_checks -from $macros -path_delay $side -group_path_count 1 -fields {fanout slew} -digits 1
puts [format "FLAT %s %s %s from a queue macro: worst slack %.1f ps" \
  $::env(FLAT_MODE) $corner $check [get_property [lindex $macro_paths 0] slack]]

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s %s: worst slack %.1f ps, TNS %.1f ps (at least 0): %s" \
  $::env(FLAT_MODE) $corner $check $worst $total $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
