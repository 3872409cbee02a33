# ============================================================================
# check_floorplan.tcl             Bank floorplan and scan targets
# ============================================================================

# Run by the router on its own (or OpenROAD) as a script, with DEF (the
# placed bank) and CONFIG (its layout settings) in the environment. Prints each finding and
# ends with FLOORPLAN PASS, or FLOORPLAN FAIL and exit status 1.

set target_utilization 52.0
set utilization_margin 5.0
set slvt_share         35.0
set top_layer          M6
set top_track_share    [expr {1.0 / 3}]
set macro_master       fakeram_256x64
set west_prefix        disp_

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "  fail: $text"
}

proc note {text} {
  puts "  note: $text"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set settings {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "the layout settings give no $name"
    return ""
  }
  return [dict get $::settings $name]
}

puts "Settings of $::env(CONFIG)"

if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fault "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
}
if {[setting MIN_ROUTING_LAYER] ni {M1 M2}} {
  fault "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef $kit/$macro_master.lef] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

puts "Layout of $::env(DEF)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core; fill and decap are not counted.
set area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
puts [format "  utilization %.1f%% (%.0f of %.0f um2)" $utilization $area $core_area]
# The clock tree, buffering and hold repair add about 2.5 points after
# placement, so the placed bank must stand below the target, but within a
# few points of it.
if {$utilization > $target_utilization} {
  fault [format "utilization %.1f%% is above %.0f%% before the clock tree" \
           $utilization $target_utilization]
} elseif {$utilization < $target_utilization - $utilization_margin} {
  fault [format "utilization %.1f%% is more than %.0f points below %.0f%%" \
           $utilization $utilization_margin $target_utilization]
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
puts [format "  SLVT %.1f%% of %d cells" $share [llength $cells]]
if {$share > $slvt_share} {
  fault [format "SLVT cells are %.1f%% of the cells, over %.0f%%" $share $slvt_share]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

# Both queue macros stand in R0, pins to the west and facing the heads, each
# flush with the north or the south core edge. No cell lies in a halo.
if {[llength $macros] != 2} {
  fault "[llength $macros] macros, not 2"
}
set halos {}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[[$macro getMaster] getName] ne $macro_master} {
    fault "$name is a [[$macro getMaster] getName]"
  }
  if {[$macro getOrient] ne "R0"} {
    fault "$name stands in [$macro getOrient], not R0"
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
    fault "$name is flush with neither the north nor the south core edge"
  }
  lappend halos $name \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach {name lx ly ux uy} $halos {
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells lie in macro halos"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The cluster link leaves on the west edge, every other signal on the east
# (spine) edge. Supply pins are M6 straps.
set pin_faults 0
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne $top_layer} {
          fault "supply pin $name on $layer"
        }
        continue
      }
      if {$level > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        incr pin_faults
        fault "pin $name on $layer, above $top_layer"
      }
      set side [expr {[$box xMin] <= [$die xMin] ? "west" :
                      [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMin] <= [$die yMin] ? "south" :
                      [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      set wanted [expr {[string match $west_prefix* $name] ? "west" : "east"}]
      if {$side ne $wanted} {
        incr pin_faults
        fault "pin $name on the $side edge, not the $wanted"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Every third M6 track that keeps its spacing from the supply straps
# carries a blockage across the whole bank, which keeps it for the top.
set m6      [[ord::get_db_tech] findLayer $top_layer]
set straps  {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        set clearance [$m6 getSpacing [$box getDY] [$box getDX]]
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend stripes [list [$box yMin] [$box yMax]]
  }
}
set clear    0
set reserved 0
set half     [expr {[$m6 getWidth] / 2}]
set track_grid [$block findTrackGrid $m6]
set tracks {}
if {$track_grid eq "NULL"} {
  fault "the layout has no $top_layer tracks"
} else {
  set tracks [$track_grid getGridY]
}
foreach y $tracks {
  set near_strap 0
  foreach strap $straps {
    if {$y + $half > [lindex $strap 0] && $y - $half < [lindex $strap 1]} {
      set near_strap 1
      break
    }
  }
  if {$near_strap} {
    continue
  }
  incr clear
  foreach stripe $stripes {
    if {[lindex $stripe 0] <= $y - $half && [lindex $stripe 1] >= $y + $half} {
      incr reserved
      break
    }
  }
}
set share [expr {$clear > 0 ? double($reserved) / $clear : 0.0}]
puts [format "  %s: %d of %d tracks clear of the straps kept for the top (%.1f%%)" \
        $top_layer $reserved $clear [expr {100 * $share}]]
if {$share < $top_track_share - 0.01} {
  fault [format "%s keeps %.0f%% of its free tracks for the top, under one third" \
           $top_layer [expr {100 * $share}]]
}

# Supply wires stay on M6 and below. Signal wires follow MAX_ROUTING_LAYER,
# checked above, and sign-off checks their top layer once routed.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop but the port qualifier, which test mode holds
# clear through its asynchronous clear. The chains count as stitched once a
# scan input comes from a scan_in port. Each chain then runs from
# scan_in[k], every flop is on exactly one, and no chain is more than one
# flop longer than another.
set flops {}
set plain 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match ports_open* [$inst getName]] && [string match DFFASRHQN* [$master getName]]} {
    note "[$inst getName] stays out of the chains"
    continue
  }
  if {![string match SDF* [$master getName]]} {
    incr plain
    if {$plain <= 5} {
      fault "[$inst getName] is a [$master getName], not a scan flop"
    }
    continue
  }
  lappend flops $inst
}
if {$plain > 5} {
  fault "[expr {$plain - 5}] more flops without scan"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Follows a scan input back through buffers and inverters.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return [list none ""]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return [list none ""]
}

set next  {}
set heads {}
foreach flop $flops {
  lassign [scan_source [$flop findITerm SI]] kind source
  if {$kind eq "inst" && [string match SDF* [[$source getMaster] getName]]} {
    dict set next [$source getName] [$flop getName]
  } elseif {$kind eq "port" && [string match scan_in* $source]} {
    dict set heads $source [$flop getName]
  }
}
set stitched [dict size $heads]

if {$stitched == 0} {
  note "scan chains are not stitched yet; [llength $flops] scan flops"
} else {
  set on_chains 0
  set lengths {}
  dict for {port first} $heads {
    set length 0
    set name $first
    while {$name ne ""} {
      incr length
      set name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
      if {$length > [llength $flops]} {
        fault "chain from $port loops"
        break
      }
    }
    incr on_chains $length
    lappend lengths $length
    puts "  chain from $port: $length flops"
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fault "chains from [lindex $lengths 0] to [lindex $lengths end] flops, not balanced"
  }
  if {[dict size $heads] != 4} {
    fault "[dict size $heads] chains start at a scan input, not 4"
  }
  if {$on_chains != [llength $flops]} {
    fault "$on_chains of [llength $flops] scan flops lie on a chain from a scan input"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  puts "FLOORPLAN FAIL ([llength $faults] findings)"
  exit 1
}
puts "FLOORPLAN PASS"
