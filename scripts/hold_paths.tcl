# ============================================================================
# hold_paths.tcl                  Hold repair cells by the paths they serve
# ============================================================================

# Run by the router on its own, with ODB, LIBS (FF Liberty files), SDC,
# SPEF (FF) and MODE (func or shift) in the environment. Scan paths are
# timed in shift and functional paths in func, so the clock arrival table
# of each class comes from its own run. Exits with 1 on a missing input.
foreach name {ODB LIBS SDC SPEF MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SDC) $::env(SPEF) {*}$::env(LIBS)] {
  if {![file isfile $file]} {
    puts "HOLD FAIL: $file is missing"
    exit 1
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  puts "HOLD FAIL: MODE is $mode, not func or shift"
  exit 1
}

# Design and constraints
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
# The SDC places port delays at the registers' mean clock arrival, which it
# measures only when told that the tree is built.
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]

# Endpoint classes
proc endpoint_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
  if {[$master isBlock]} {
    return [list functional "macro $pin"]
  }
  if {[regexp {^SDF} $cell] && $pin eq "SI"} {
    return [list scan "flop SI"]
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $cell] && $pin eq "D"} {
    return [list functional "flop D"]
  }
  if {[regexp {^ICG} $cell] && $pin eq "ENA"} {
    return [list functional "gate ENA"]
  }
  return [list other "$cell $pin"]
}

# Hold cell chains
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}

set per_cell [dict create]
set endpoints [dict create]
foreach inst $hold_cells {
  set classes {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set net [[$current getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        lappend queue $load
        continue
      }

      # Hold repair puts cells on either side of port buffers and sizes some
      # down to hold cells, so a chain is followed through them.
      if {[regexp {^(input\d+|output\d+|port_buffer\d*)$} [$load getName]]} {
        lappend queue $load
        continue
      }
      lassign [endpoint_class $iterm] class kind
      set key "[$load getName]/[[$iterm getMTerm] getName]"
      dict set endpoints $key [list $class $kind [$current getName]/[[[$current getFirstOutput] getMTerm] getName]]
      lappend classes $class
    }
    foreach bterm [$net getBTerms] {
      dict set endpoints [$bterm getName] [list functional "output port" [$current getName]/[[[$current getFirstOutput] getMTerm] getName]]
      lappend classes functional
    }
  }
  set classes [lsort -unique $classes]
  dict set per_cell [$inst getName] [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
}

puts "hold cells of $::env(ODB), mode $mode"
puts [format "  %-12s %8s" class cells]
foreach class {scan functional mixed other} {
  set count [llength [lsearch -all [dict values $per_cell] $class]]
  puts [format "  %-12s %8d" $class $count]
}
puts [format "  %-12s %8d" total [llength $hold_cells]]
puts ""
set kinds [dict create]
dict for {key value} $endpoints {
  dict incr kinds [lindex $value 1]
}
puts [format "  %-28s %8s" "endpoint kind" endpoints]
dict for {kind count} $kinds {
  puts [format "  %-28s %8d" $kind $count]
}

# Clock arrival at launch and capture
set wanted [expr {$mode eq "shift" ? "scan" : "functional"}]
set bins [dict create]
set same_net 0
set other_net 0
set from_port 0
set to_port 0
set unmatched 0
set worst {}
dict for {key value} $endpoints {
  lassign $value class kind driver
  if {$class ne $wanted} continue
  set end_pin [expr {$kind eq "output port" ? [get_ports $key] : [get_pins $key]}]
  set path_ends [find_timing_paths -path_delay min -through [get_pins $driver] -to $end_pin -group_path_count 1]
  if {![llength $path_ends]} {
    incr unmatched
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  if {$kind eq "output port"} {
    incr to_port
    continue
  }
  if {[get_property $start is_port]} {
    incr from_port
    continue
  }
  set launch_instance [get_property $start instance]
  set launch_clock ""
  foreach pin [get_pins -of_objects $launch_instance] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      set launch_clock $pin
      break
    }
  }
  set launch [get_property $launch_clock arrival_min_rise]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set difference [expr {$capture - $launch}]
  dict incr bins [expr {int(floor($difference / 5.0)) * 5}]
  lappend worst [list [get_property $path_end slack] $difference [get_full_name $start] [string map {\\ {}} $key]]

  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin ne "" && [get_full_name [get_property $launch_clock net]] eq [get_full_name [get_property $capture_pin net]]} {
    incr same_net
  } else {
    incr other_net
  }
}

puts ""
puts "$wanted endpoints, capture minus launch clock arrival (FF, $mode, propagated)"
puts [format "  %-16s %8s" "bin (ps)" paths]
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %+4d to %+4d      %8d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
puts [format "  %-16s %8d" "same clock net" $same_net]
puts [format "  %-16s %8d" "other clock net" $other_net]
puts [format "  %-16s %8d" "input port start" $from_port]
puts [format "  %-16s %8d" "output port end" $to_port]
puts [format "  %-16s %8d" "no path found" $unmatched]
puts ""
puts "  worst five $wanted paths through hold cells"
foreach entry [lrange [lsort -real -index 0 $worst] 0 4] {
  lassign $entry slack difference start end
  puts [format "    %7.2f ps slack, %+6.1f ps clock, %s -> %s" $slack $difference $start $end]
}
puts ""
puts "  five largest clock differences"
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 4] {
  lassign $entry slack difference start end
  puts [format "    %+6.1f ps clock, %7.2f ps slack, %s -> %s" $difference $slack $start $end]
}

# Worst hold paths
puts ""
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay min -fields {fanout cap slew} -digits 2
puts "HOLD DONE"
