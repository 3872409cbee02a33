# ============================================================================
# layout_targets.tcl              Floorplan targets on the final layouts
# ============================================================================

# Run by the router on its own. TARGET names the check and LAYOUT the
# database: bank_utilization takes the bank's, channels, pll_halo,
# pll_supply, lock_stub and provide_routes the top's final one, provide_pins any top
# database with its pins placed. BANK_NAME is the bank's module. FAULT may name a Tcl file of changes to the loaded layout. Prints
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
      if {[[$inst getMaster] getName] eq $::env(BANK_NAME)} {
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

  provide_pins {
    # Each provide link's pins stand on the side edge of its bank, left for
    # even banks and right for odd, within the middle third of the bank's
    # height, so that the link crosses over the bank and not a channel.
    set die [$block getDieArea]
    set misplaced {}
    set count 0
    foreach term [$block getBTerms] {
      if {![regexp {^prov(\d)_} [$term getName] -> index]} {
        continue
      }
      incr count
      set bank [$block findInst u_bank$index]
      set box  [$bank getBBox]
      set low  [expr {[$box yMin] + [$box dy] / 3}]
      set high [expr {[$box yMax] - [$box dy] / 3}]
      set edge [expr {$index % 2 ? [$die xMax] : [$die xMin]}]
      set pins [$term getBPins]
      if {[llength $pins] != 1} {
        lappend misplaced "[$term getName] has [llength $pins] pins"
        continue
      }
      set pin [[lindex $pins 0] getBBox]
      set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set on_edge [expr {[$pin xMin] == $edge || [$pin xMax] == $edge}]
      if {!$on_edge || $y < $low || $y > $high} {
        lappend misplaced [format "%s at (%.3f, %.3f), band of u_bank%d %.3f to %.3f" \
          [$term getName] [microns [$pin xMin]] [microns $y] $index [microns $low] [microns $high]]
      }
    }
    foreach line [lrange $misplaced 0 9] {
      puts "  misplaced: $line"
    }
    verdict provide_pins "[llength $misplaced] of $count off their band" "none" "" \
      [expr {$count == 128 && ![llength $misplaced]}]
  }

  provide_routes {
    # Routed length by layer of the provide nets, and for each bank the
    # share of its provide links that cross it on M6, the tracks that the
    # bank leaves to the top. A link is every net from the port through
    # the port buffer and any repeaters to the first register or gate, and
    # it crosses on M6 when its M6 wires over the bank, jogs apart, cover
    # nine tenths of the bank's width.
    proc repeater {inst} {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        return 0
      }
      set inputs  0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          incr [expr {[$mterm getIoType] eq "INPUT" ? "inputs" : "outputs"}]
        }
      }
      expr {$inputs == 1 && $outputs == 1}
    }
    proc link_nets {net forward} {
      set found [list $net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![repeater $inst]} {
          continue
        }
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        foreach next [$inst getITerms] {
          if {$next ne $iterm && [[$next getMTerm] getSigType] eq "SIGNAL"
              && [$next getNet] ne "NULL"} {
            lappend found {*}[link_nets [$next getNet] $forward]
          }
        }
      }
      return $found
    }
    set lengths {}
    set crossing {}
    set nets {}
    set off {}
    foreach term [$block getBTerms] {
      if {![regexp {^prov(\d)_} [$term getName] -> index]} {
        continue
      }
      set forward [expr {[$term getIoType] eq "INPUT"}]
      lappend nets [list $index [link_nets [$term getNet] $forward] [$term getName]]
    }
    foreach item $nets {
      lassign $item index link port
      set box  [[$block findInst u_bank$index] getBBox]
      set over 0
      set spans {}
      foreach net $link {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {[$shape isVia]} {
            continue
          }
          set layer  [[$shape getTechLayer] getName]
          set length [microns [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]]
          if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0.0
          }
          dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
          if {$layer eq "M6" && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            lappend spans [list [expr {max([$shape xMin], [$box xMin])}] \
                                [expr {min([$shape xMax], [$box xMax])}]]
          }
        }
      }

      # Width of the bank that the M6 wires cover, overlaps counted once
      set covered 0
      set reach [$box xMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set left [expr {max($left, $reach)}]
        if {$right > $left} {
          incr covered [expr {$right - $left}]
          set reach $right
        }
      }
      set over [expr {$covered >= 0.9 * [$box dx]}]
      dict lappend crossing $index $over
      if {!$over} {
        lappend off [format "%s: M6 over %.1f of %.1f um of u_bank%d" \
                       $port [microns $covered] [microns [$box dx]] $index]
      }
    }
    foreach layer [lsort [dict keys $lengths]] {
      puts [format "  %-4s %9.1f um" $layer [dict get $lengths $layer]]
    }
    foreach line [lrange $off 0 9] {
      puts "  off the tracks: $line"
    }
    set missing 0
    foreach index [lsort [dict keys $crossing]] {
      set flags [dict get $crossing $index]
      set over  [llength [lsearch -all $flags 1]]
      puts [format "  u_bank%d: %d of %d provide nets cross it on M6" $index $over [llength $flags]]
      incr missing [expr {[llength $flags] - $over}]
    }
    verdict provide_routes "$missing nets off the M6 tracks" "none" "" \
      [expr {[dict size $crossing] == 8 && $missing == 0}]
  }

  lock_stub {
    # The PLL's lock output reaches the catch's set gate with no buffer
    # between, and the gate and the catch flop stand outside the halo
    # within 10 um of the LOCK pin, and the stub is routed in 20 um at most.
    set pll ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "cluster_pll"} {
        set pll $inst
      }
    }
    set lock [$pll findITerm LOCK]
    set stub [$lock getNet]
    set pin  [$lock getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set halo_y [expr {[[$pll getBBox] yMin] - round(6.0 * $dbu)}]

    set gates {}
    set loads {}
    foreach iterm [$stub getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend loads "[$inst getName] ([[$inst getMaster] getName])"
      if {[string match OR2* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        foreach sink [$output getITerms] {
          if {[[$sink getMTerm] getName] eq "SETN"} {
            lappend gates [list $inst [$sink getInst]]
          }
        }
      }
    }
    puts "lock output [$stub getName]: [join $loads {, }]"

    set pass [expr {[llength $gates] == 1}]
    set reach 0.0
    set length 0.0
    if {$pass} {
      lassign [lindex $gates 0] gate flop
      foreach inst [list $gate $flop] {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [expr {max($reach, [microns [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]])}]
        if {[$box yMax] > $halo_y} {
          puts "[$inst getName] stands inside the halo"
          set pass 0
        }
      }
      set wire [$stub getWire]
      if {$wire ne "NULL"} {
        set length [microns [$wire getLength]]
      }
      puts [format "set gate %s, catch flop %s, %.2f um of routed stub" [$gate getName] [$flop getName] $length]
    } else {
      puts "no set gate of a catch flop on the lock output, or more than one"
    }
    verdict lock_stub [format "%.2f from the pin, %.2f routed" $reach $length] \
      "at most 10 and 20, no buffer" um [expr {$pass && $reach <= 10.0 && $length <= 20.0}]
  }

  pll_supply {
    # VDDPLL and VSSPLL join only the PLL's own supply pins and their ports,
    # the dedicated bumps: no other cell and no core supply net.
    set faults {}
    foreach name {VDDPLL VSSPLL} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend faults "no net $name"
        continue
      }
      set pins 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "cluster_pll"} {
          incr pins
        } else {
          lappend faults "$name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set ports [lmap term [$net getBTerms] {$term getName}]
      if {$pins == 0} {
        lappend faults "$name reaches no PLL pin"
      }
      if {$ports ne [list $name]} {
        lappend faults "$name has the ports {$ports}"
      }
      puts "$name: $pins PLL pins, ports $ports, [llength [$net getSWires]] special wires"
    }
    foreach line [lrange $faults 0 9] {
      puts "  fault: $line"
    }
    verdict pll_supply "[llength $faults] faults" "none" "" [expr {![llength $faults]}]
  }

  default {
    puts "unknown TARGET $::env(TARGET)"
    exit 2
  }
}
