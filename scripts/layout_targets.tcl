# ============================================================================
# layout_targets.tcl              Floorplan targets on the final layouts
# ============================================================================

# Run by the router on its own. TARGET names the check and LAYOUT the final
# database: bank_utilization takes the bank's, channels and pll_halo the
# top's. FAULT may name a Tcl file of changes to the loaded layout. Prints
# the figure against its limit and exits with 1 on a miss.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "FAULT $::env(FAULT)"
  source $::env(FAULT)
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc verdict {name figure limit unit pass} {
  puts [format "TARGET %s: %s %s (%s): %s" $name $figure $unit $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    exit 1
  }
}

switch $::env(TARGET) {

  bank_utilization {
    # Cells and macros over the core, as the specification counts the
    # bank's utilization; fillers and taps are left out.
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[physical_only $master]} {
        continue
      }
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set share [expr {100 * $used / $core_area}]
    puts [format "bank core %.1f um2, cells and macros %.1f um2" $core_area $used]
    verdict bank_utilization [format %.1f $share] "at most 52" % [expr {$share <= 52.0}]
  }

  channels {
    # The gaps between the banks of each column, which must be plain: no
    # wider than 10 um and with no cell in them.
    set columns {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sched_bank"} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    set widest 0.0
    set gaps {}
    dict for {column boxes} $columns {
      set boxes [lsort -integer -index 0 $boxes]
      for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] - below x1 x2
        set above [lindex $boxes $index 0]
        set widest [expr {max($widest, [microns [expr {$above - $below}]])}]
        lappend gaps [list $x1 $below $x2 $above]
      }
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} {
        continue
      }
      foreach gap $gaps {
        if {[overlaps [$inst getBBox] {*}$gap]} {
          incr cells
        }
      }
    }
    puts "[llength $gaps] channels between banks, $cells cells in them"
    verdict channel_width [format %.2f $widest] "at most 10" um [expr {$widest <= 10.0 && $cells == 0}]
  }

  pll_halo {
    # No cell and no signal wire over the PLL or within 6 um of it, on any
    # layer, but the wires of the nets on the PLL's own pins; no supply
    # wire there but the PLL's own.
    set halo [expr {round(6.0 * $dbu)}]
    set pll ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "cluster_pll"} {
        set pll $inst
      }
    }
    set box [$pll getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]

    set own {}
    foreach iterm [$pll getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend own [[$iterm getNet] getName]
      }
    }

    set cells {}
    foreach inst [$block getInsts] {
      if {$inst ne $pll && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend cells [$inst getName]
      }
    }

    set wires {}
    foreach net [$block getNets] {
      if {[$net getName] in $own} {
        continue
      }
      if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            if {[overlaps $shape $x1 $y1 $x2 $y2]} {
              lappend wires [$net getName]
              break
            }
          }
        }
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[overlaps $shape $x1 $y1 $x2 $y2]} {
          lappend wires [$net getName]
          break
        }
      }
    }
    set wires [lsort -unique $wires]
    puts "PLL [$pll getName], halo box ([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2])"
    puts "nets on its pins, allowed over it: [llength $own]"
    foreach name [lrange [concat $cells $wires] 0 9] {
      puts "  in the halo: $name"
    }
    verdict pll_halo "[llength $cells] cells, [llength $wires] other nets" "none" "" \
      [expr {![llength $cells] && ![llength $wires]}]
  }

  default {
    puts "unknown TARGET $::env(TARGET)"
    exit 2
  }
}
