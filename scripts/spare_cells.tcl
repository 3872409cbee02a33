# ============================================================================
# spare_cells.tcl                 Spare cells of a layout against the plan
# ============================================================================

# Run by the router on its own, with LAYOUT (a database of either level),
# CELLS (the group's MASTER:COUNT list of the flow's settings) and REACH
# (um) in the environment. FAULT may name a Tcl file of changes to the
# loaded layout. Prints the groups, the spares by kind with their area and
# the reach of each kind, and exits with 1 on a miss.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(REACH) * $dbu)}]

if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "FAULT $::env(FAULT)"
  source $::env(FAULT)
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc kind_of {master} {
  regsub {_ASAP7_75t_.*$} [$master getName] {}
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Kinds are counted by cell function; the master, its Vt included, must be
# the planned one.
set planned [dict create]
set masters [dict create TIELOx1 TIELOx1_ASAP7_75t_R TIEHIx1 TIEHIx1_ASAP7_75t_R]
foreach entry $::env(CELLS) {
  lassign [split $entry :] name count
  dict set planned [regsub {_ASAP7_75t_.*$} $name {}] $count
  dict set masters [regsub {_ASAP7_75t_.*$} $name {}] $name
}
dict set planned TIELOx1 1
dict set planned TIEHIx1 1

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups [dict create]
set places [dict create]
set area [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name -> group]} {
    continue
  }
  incr spares
  set master [$inst getMaster]
  set kind [kind_of $master]
  dict update groups $group members {
    dict incr members $kind
  }
  set box [$inst getBBox]
  dict lappend places $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}] $group]
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  dict set area $kind [expr {[dict get $area $kind]
                             + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  # Planned master, kept and fixed
  if {![dict exists $masters $kind] || [$master getName] ne [dict get $masters $kind]} {
    fault "$name is [$master getName], not a planned master"
  }
  if {![$inst isDoNotTouch]} {
    fault "$name is not marked to be left alone"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }

  # Inputs on the group's own tie cells, outputs open
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind in {TIELOx1 TIEHIx1}} {
        if {$net eq "NULL"} {
          fault "$name drives no net"
          continue
        }
        foreach load [$net getITerms] {
          if {![string match ${group}_* [[$load getInst] getName]]} {
            fault "tie net [$net getName] reaches [[$load getInst] getName] outside $group"
          }
        }
        if {[llength [$net getBTerms]]} {
          fault "tie net [$net getName] reaches a port"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "$name/[$mterm getName] drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fault "$name/[$mterm getName] is open"
      continue
    }
    set ties 0
    foreach driver [$net getITerms] {
      set owner [$driver getInst]
      if {[$driver isOutputSignal] && [[$owner getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}
          && [string match ${group}_* [$owner getName]]} {
        incr ties
      }
    }
    if {$ties != 1} {
      fault "$name/[$mterm getName] is on [$net getName], not on a tie cell of $group"
    }
  }
}

dict for {group members} $groups {
  if {$members ne $planned && [lsort -stride 2 $members] ne [lsort -stride 2 $planned]} {
    fault "$group holds [lsort -stride 2 $members]"
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Every standard cell that is not a spare, centre to centre, counted as
# wire runs in x plus y
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}

# Spares of a kind in buckets of the reach, so that each cell looks at
# nine buckets at most
proc bucket_key {x y size} {
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

set worst [dict create]
dict for {kind spots} $places {
  set buckets [dict create]
  foreach spot $spots {
    dict lappend buckets [bucket_key [lindex $spot 0] [lindex $spot 1] $reach] $spot
  }
  set far 0
  set worst_distance 0
  set worst_cell ""
  foreach cell $cells {
    lassign $cell x y name
    set bx [expr {$x / $reach}]
    set by [expr {$y / $reach}]
    set nearest -1
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach spot [dict get $buckets $key] {
          set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest < 0 || $nearest > $reach} {
      incr far
      if {$far <= 3} {
        fault "$name has no $kind within $::env(REACH) um"
      }
      set nearest [expr {$nearest < 0 ? 2 * $reach : $nearest}]
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_cell $name
    }
  }
  if {$far > 3} {
    fault "[expr {$far - 3}] more cells have no $kind within $::env(REACH) um"
  }
  dict set worst $kind [list [expr {$worst_distance / double($dbu)}] $worst_cell]
}
foreach kind [dict keys $planned] {
  if {![dict exists $places $kind]} {
    fault "no spare $kind"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "spare cells of $::env(LAYOUT)"
puts [format "  %d groups, %d cells, %.1f um2, %d other standard cells" \
        [dict size $groups] $spares [tcl::mathop::+ 0.0 {*}[dict values $area]] [llength $cells]]
puts ""
puts [format "  %-14s %6s %9s %12s" kind cells "area um2" "reach um"]
foreach kind [lsort [dict keys $places]] {
  set furthest [expr {[dict exists $worst $kind] ? [lindex [dict get $worst $kind] 0] : 0}]
  puts [format "  %-14s %6d %9.1f %12.2f" $kind [llength [dict get $places $kind]] \
          [dict get $area $kind] $furthest]
}
puts ""
foreach text [lrange $faults 0 19] {
  puts "  miss: $text"
}
if {[llength $faults]} {
  puts "SPARES FAIL: [llength $faults] misses, reach limit $::env(REACH) um"
  exit 1
}
puts "SPARES PASS: every standard cell within $::env(REACH) um of a spare of each kind"
