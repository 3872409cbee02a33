# ============================================================================
# lock_catch_timing.tcl           Set path of the lock catch, as routed
# ============================================================================

# Run by the router on its own, through the flat design of the top. Prints
# the loads and the delays of the catch's set path with the layout's
# parasitics, at the corner that FLAT_CORNER names, and the shortest loss
# that the datasheet derives from them, which must be at most 0.2 ns at SS.
# Exits with 1 on a miss, on another corner, or when an arc's delay is not
# found in the reports.
source scripts/flat_design.tcl

set catch u_clock_reset.u_lock_catch

# Loads of the set path
foreach pin {u_set_gate/Y u_flop/QN u_output_inverter/Y} {
  report_net -digits 2 [get_nets -of_objects [get_pins $catch.$pin]]
}

# Set gate to D, the path whose length the shortest loss follows. Each
# report is printed and read back: the delay of every arc by its edges, the
# largest where the cell has several conditions.
proc arc_delays {from to} {
  with_output_to_variable text [list report_dcalc -from [get_pins $from] -to [get_pins $to]]
  puts $text
  set delays [dict create]
  set arc ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ ([v^]) -> \S+ ([v^])$} [string trim $line] -> in out]} {
      set arc "$in$out"
    } elseif {$arc ne "" && [regexp {^Delay = ([-\d.]+)$} [string trim $line] -> delay]} {
      if {![dict exists $delays $arc] || $delay > [dict get $delays $arc]} {
        dict set delays $arc $delay
      }
      set arc ""
    }
  }
  return $delays
}
set gate     [arc_delays $catch.u_set_gate/A $catch.u_set_gate/Y]
set flop     [arc_delays $catch.u_flop/SETN $catch.u_flop/QN]
set inverter [arc_delays $catch.u_output_inverter/A $catch.u_output_inverter/Y]

# The sum of the datasheet's derivation (section 7.3.2): the gate's fall
# less its rise, the set pin to QN falling, the inverter's rising output,
# and the kit's setup of D at SS, 33.9 ps, taken as its lead on the release;
# then 5% OCV. It holds at SS alone.
set setup_d 33.9
set terms {}
foreach {name delays arc} [list "gate fall" $gate vv "gate rise" $gate ^^ "set to QN" $flop vv \
                             "QN to D" $inverter v^] {
  if {![dict exists $delays $arc]} {
    puts "TARGET lock_catch: no delay for $name: FAIL"
    exit 1
  }
  lappend terms [dict get $delays $arc]
}
lassign $terms fall rise set_qn qn_d
set loss [expr {1.05 * ($fall - $rise + $set_qn + $qn_d + $setup_d)}]
set verdict [expr {$::env(FLAT_CORNER) eq "ss" && $loss <= 200.0 ? "PASS" : "FAIL"}]
puts [format "TARGET lock_catch: shortest loss caught at %s %.1f ps = 1.05 x (%.2f - %.2f + %.2f + %.2f + %.1f) (at most 200): %s" \
        [string toupper $::env(FLAT_CORNER)] $loss $fall $rise $set_qn $qn_d $setup_d $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
