# ============================================================================
# report_paths.tcl                Worst paths with levels and wire share
# ============================================================================

# Run in a session of the flow on a placed or later stage (PATHS_STAGE).
# Lists the worst setup endpoints with their start, logic levels and the
# share of the data delay spent on wires, then the full report of the worst
# three. Scan inputs and enables are left out: the scan inputs share the
# data nets until the chains are stitched, and the enable is held in the
# functional mode.
proc report_worst_paths {count file} {
  set report [open $file w]
  puts $report [format "%9s %6s %7s %6s  %s" slack levels delay wire "start -> end"]
  set ends [find_timing_paths -path_delay max -group_path_count 20000 \
              -endpoint_path_count 1 -sort_by_slack]
  set listed 0
  set worst  {}
  foreach end $ends {
    if {$listed == $count} {
      break
    }
    set name [get_full_name [$end pin]]
    if {[string match */SI $name] || [string match */SE $name]} {
      continue
    }
    set points [$end points]
    set levels 0
    set wire   0.0
    set last   ""
    foreach point $points {
      set pin  [$point pin]
      set time [$point arrival]
      if {$last ne ""} {
        lassign $last last_pin last_time
        if {[$pin instance] eq [$last_pin instance] && ![$pin is_top_level_port]} {
          incr levels
        } else {
          set wire [expr {$wire + $time - $last_time}]
        }
      }
      set last [list $pin $time]
    }
    incr listed
    if {$listed <= 3} {
      lappend worst [$end pin]
    }
    set start [lindex $points 0]
    if {![[$start pin] is_top_level_port]} {
      incr levels -1
    }
    set delay [expr {[$end data_arrival_time] - [$start arrival]}]
    puts $report [format "%9.1f %6d %7.1f %5.0f%%  %s -> %s" \
      [expr {[$end slack] * 1e12}] $levels [expr {$delay * 1e12}] \
      [expr {$delay > 0 ? 100 * $wire / $delay : 0}] \
      [get_full_name [$start pin]] [get_full_name [$end pin]]]
  }
  close $report
  foreach pin $worst {
    report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1 >> $file
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
estimate_parasitics -placement
report_worst_paths 20 $::env(REPORTS_DIR)/$::env(PATHS_STAGE)_paths.rpt
