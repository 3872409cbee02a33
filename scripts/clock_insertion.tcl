# ============================================================================
# clock_insertion.tcl             Clock latency and skew across partitions
# ============================================================================

# Latency of clk_core from the PLL output to every register of the top and
# of the eight banks, flat at SS in func. Insertion is the latest arrival,
# derates included; skew across partitions is the largest gap between a
# register of one partition and a register of another, midway between
# early and late. The forwarded clock at clk_core_out must lie within 30 ps
# of the registers' mean latency, the sign-off's bound on port registers.
# Exits with 1 on a miss.
source scripts/flat_design.tcl

set insertion_limit 590.0
set skew_limit      100.0
set forward_limit   30.0

set latest {}
set ranges {}
set head "(clk_core ^) r "
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    continue
  }
  set name [get_full_name $pin]
  set partition top
  regexp {^(u_bank\d+)/} $name -> partition
  set middle [expr {($early + $late) / 2}]
  if {![dict exists $ranges $partition]} {
    dict set ranges $partition [list $middle $middle 0.0 0]
  }
  lassign [dict get $ranges $partition] low high sum count
  dict set ranges $partition [list [expr {min($low, $middle)}] [expr {max($high, $middle)}] \
                                [expr {$sum + $middle}] [incr count]]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
}

puts [format "%-10s %8s %8s %8s %8s" partition registers min mean max]
dict for {partition range} $ranges {
  lassign $range low high sum count
  puts [format "%-10s %8d %8.1f %8.1f %8.1f" $partition $count $low [expr {$sum / $count}] $high]
}

set skew 0.0
set pair ""
dict for {one first} $ranges {
  dict for {other second} $ranges {
    if {$one ne $other && [lindex $first 1] - [lindex $second 0] > $skew} {
      set skew [expr {[lindex $first 1] - [lindex $second 0]}]
      set pair "$one late, $other early"
    }
  }
}

set failed 0
lassign $latest insertion register
set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} {
  set failed 1
}
puts [format "CLOCK insertion: %.1f ps at %s (at most %.0f): %s" $insertion $register $insertion_limit $verdict]
set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} {
  set failed 1
}
puts [format "CLOCK skew across partitions: %.1f ps, %s (at most %.0f): %s" $skew $pair $skew_limit $verdict]
set sum 0.0
set count 0
dict for {partition range} $ranges {
  set sum [expr {$sum + [lindex $range 2]}]
  incr count [lindex $range 3]
}
set mean [expr {$sum / $count}]
with_output_to_variable text [list report_arrival -digits 3 [get_ports clk_core_out]]
set forward ""
if {[regexp {\(clk_core_out \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  set forward [expr {($early + $late) / 2}]
}
if {$forward eq "" || abs($forward - $mean) > $forward_limit} {
  set verdict FAIL
  set failed 1
} else {
  set verdict PASS
  set forward [format %.1f $forward]
}
puts [format "CLOCK forwarded clock: %s ps at clk_core_out, registers' mean %.1f ps (within %.0f): %s" \
  $forward $mean $forward_limit $verdict]

if {$failed} {
  exit 1
}
