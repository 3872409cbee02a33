# ============================================================================
# flow_gate.tcl                   Gate on the flow's own reports
# ============================================================================

# tclsh flow_gate.tcl REPORTS_DIR SDC_WARNINGS
# Fails on an unconstrained endpoint or other gap in the constraints, a
# constraint that matched nothing, an illegal macro or a supply pin off its
# net.
lassign $argv reports sdc_warnings

set faults {}

set setup_report $reports/3_check_setup.rpt
if {![file exists $setup_report]} {
  lappend faults "no constraint check in $setup_report"
} else {
  set file [open $setup_report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    lappend faults "constraints have gaps:\n$text"
  }
}

if {$sdc_warnings eq "" || $sdc_warnings != 0} {
  lappend faults "constraints that match nothing: $sdc_warnings"
}

set check_report $reports/3_place_checks.rpt
if {![file exists $check_report]} {
  lappend faults "no macro and supply check in $check_report"
} else {
  set file [open $check_report]
  set text [read $file]
  close $file
  foreach item {macro_faults supply_faults} {
    if {![regexp "$item (\\d+)" $text -> count] || $count != 0} {
      lappend faults "$item: see $check_report"
    }
  }
}

if {[llength $faults]} {
  puts "FLOW GATE FAIL"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "FLOW GATE PASS"
