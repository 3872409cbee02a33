# ============================================================================
# place_checks.tcl                Top constraint, macro and supply checks
# ============================================================================

# The common checks write the reports that the flow gate reads. Two kinds
# of item that they list are constrained at the top all the same, and are
# moved to a report of their own: the forwarded clock port, which carries
# a generated clock and so has no output delay, and the first stages of the
# lock synchronizers, whose only paths start at the PLL's asynchronous LOCK
# pin and are bounded by set_max_delay.
source $::env(TOP_FLOW)/provide_repeaters.tcl
source $::env(TOP_FLOW)/../common/place_checks.tcl

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc bounded_from_macro {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return 0
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 100]
  if {![llength $paths]} {
    return 0
  }
  set block [ord::get_db_block]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $path slack] > 1e20 || [get_property $start is_port]} {
      return 0
    }
    set inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

set report_name $::env(REPORTS_DIR)/3_check_setup.rpt
set file [open $report_name]
set lines [split [string trim [read $file]] \n]
close $file

set kept {}
set accepted {}
set header ""
set members {}
set listed 0
foreach line [concat $lines [list "Warning: end"]] {
  if {[string match "  *" $line]} {
    incr listed
    set name [string trim $line]
    if {($name in $clock_ports && [get_ports -quiet $name] ne "")
        || [bounded_from_macro $name]} {
      lappend accepted "$name  ($header)"
    } else {
      lappend members $line
    }
    continue
  }
  if {$header ne "" && ([llength $members] || !$listed)} {
    lappend kept $header {*}$members
  }
  set header $line
  set members {}
  set listed 0
}

set file [open $report_name w]
puts -nonewline $file [join $kept \n]
close $file

set file [open $::env(REPORTS_DIR)/3_check_setup_accepted.rpt w]
puts $file [join $accepted \n]
close $file
utl::info FLW 955 "Constraint check: [llength $accepted] items accepted, [llength $kept] lines left."
