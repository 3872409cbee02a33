# ============================================================================
# cell_origins.tcl                Placed cells of a layout by origin
# ============================================================================

# Run by the router on its own, with ODB (a database of either level) and
# NETLIST (its synthesis netlist, by default 1_2_yosys.v beside ODB) in the
# environment. Placed cells are counted as the run table counts them:
# macros, taps, endcaps, fill and decap are left out, and tie cells stay in.
# Spare cells, their own tie cells among them, are a class of their own.
# Exits with 1 when a cell falls in no class or in more than one. FAULT may
# name a Tcl file of changes to the loaded database, for a bad input.
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "FAULT $::env(FAULT)"
  source $::env(FAULT)
}

set netlist [file join [file dirname $::env(ODB)] 1_2_yosys.v]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
}

# Instance names of the netlist
set from_netlist [dict create]
set netlist_cells 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> cell name]
      && $cell ni {module input output inout wire assign}} {
    dict set from_netlist [string trimleft $name \\] $cell
    incr netlist_cells
  }
}
close $file

# Classes by name
set classes {
  spare     "spare cells"
  tie       "tie cells"
  synthesis "synthesis"
  ports     "port buffers"
  design    "design repair"
  timing    "timing repair"
  hold      "hold repair"
  clock     "clock tree"
  layout    "layout scripts"
}
set patterns {
  spare  {^spare_g\d+_}
  ports  {^(input|output)\d+$|^port_buffer\d*$|^provide_repeater_}
  design {^(load_slew|max_length|max_cap|max_fanout|fanout|wire)\d+$}
  timing {^(rebuffer|split|clone|remap)\d+$}
  hold   {^hold\d+$}
  clock  {^(clkbuf_|clkload|clk_core_\w+_buffer|clk_test_delay_buffer|macro_clock)}
  layout {^lock_far_buffer$}
}

# Placed cells
set counts [dict create]
set areas [dict create]
foreach class [dict keys $classes] {
  dict set counts $class 0
  dict set areas $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
set placed 0
set taps 0
set fill 0
set macros 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^TAPCELL} [$master getName]]} {
    incr taps
    continue
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  incr placed

  set name [string map {\\ {}} [$inst getName]]
  set found {}
  if {[regexp {^spare_g\d+_} $name]} {
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    lappend found tie
  } elseif {[dict exists $from_netlist $name]} {
    lappend found synthesis
  }
  dict for {class pattern} $patterns {
    if {[regexp $pattern $name]} {
      lappend found $class
    }
  }
  if {[llength $found] != 1} {
    lappend faults "$name ([$master getName]): [expr {[llength $found] ? [join $found {, }] : {no class}}]"
    continue
  }
  dict incr counts [lindex $found 0]
  dict set areas [lindex $found 0] [expr {[dict get $areas [lindex $found 0]]
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Table
puts "cells of $::env(ODB)"
puts [format "  %-16s %8d" "netlist cells" [expr {$netlist_cells - $macros}]]
puts [format "  %-16s %8d" "still placed" [dict get $counts synthesis]]
puts ""
puts [format "  %-16s %8s %8s %10s" origin cells share "area um2"]
set total 0
set total_area 0.0
dict for {class label} $classes {
  set count [dict get $counts $class]
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $class]}]
  puts [format "  %-16s %8d %7.1f%% %10.1f" $label $count [expr {100.0 * $count / max($placed, 1)}] \
          [dict get $areas $class]]
}
puts [format "  %-16s %8d %7.1f%% %10.1f" total $total [expr {100.0 * $total / max($placed, 1)}] $total_area]
puts ""
puts [format "  %-16s %8d" "placed cells" $placed]
puts [format "  %-16s %8d" "without spares" [expr {$placed - [dict get $counts spare]}]]
puts [format "  %-16s %8d" "taps, endcaps" $taps]
puts [format "  %-16s %8d" "fill, decap" $fill]
puts [format "  %-16s %8d" "macros" $macros]

foreach fault [lrange $faults 0 9] {
  puts "  unclassified: $fault"
}
if {[llength $faults] || $total != $placed} {
  puts "CELLS FAIL: [llength $faults] cells unclassified, $total of $placed counted"
  exit 1
}
puts "CELLS PASS: $placed placed cells"
