# ============================================================================
# provide_repeaters.tcl           Provide links straight across their banks
# ============================================================================

# Each provide link runs from its pin at the middle of the bank's height,
# through the port buffer in the side strip, straight across the bank on the
# M6 tracks that the bank leaves to the top, to a repeater at the spine's
# edge at the same height, and only then along the spine to the provide
# input registers. Without the repeater the placer drew the port buffer's
# loads towards the arbiter and the links took the channels (run top_10a).
# The repeaters keep their place and are not removed by later repairs.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
set repeater  BUFx4f_ASAP7_75t_R

set strip_offset [expr {round(1.0 * $dbu)}]
set master [[ord::get_db] findMaster $repeater]
set repeater_width [expr {[$master getWidth] / double($dbu)}]

proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 0
  }
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
}

set inserted 0
foreach term [$block getBTerms] {
  if {![regexp {^prov(\d)_} [$term getName] -> index]} {
    continue
  }
  set bank [[$block findInst u_bank$index] getBBox]
  set pin  [[lindex [$term getBPins] 0] getBBox]
  set row  [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$bank yMin]) / $row_step}]
  set y    [expr {[$bank yMin] + $row * $row_step}]

  # The first site of the spine's row at that height, beside the bank
  set x ""
  foreach segment [$block getRows] {
    set box [$segment getBBox]
    if {[$box yMin] != $y} {
      continue
    }
    if {$index % 2 == 0 && [$box xMin] >= [$bank xMax]
        && ($x eq "" || [$box xMin] < $x)} {
      set x [$box xMin]
    } elseif {$index % 2 && [$box xMax] <= [$bank xMin]
              && ($x eq "" || [$box xMax] > $x)} {
      set x [$box xMax]
    }
  }
  if {$x eq ""} {
    utl::error FLW 964 "No row beside bank $index at the height of [$term getName]."
  }
  set x [expr {$x / double($dbu) + ($index % 2 ? -0.5 - $repeater_width : 0.5)}]
  set y [expr {$y / double($dbu)}]

  # The port buffer is the one cell on the port's net, a buffer or, after
  # timing-driven placement, possibly an inverter.
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1 || ![single_stage [[lindex $iterms 0] getInst]]} {
    utl::error FLW 962 "Port [$term getName] has no single port buffer."
  }
  set port_buffer [[lindex $iterms 0] getInst]

  # The port buffer stands in the side strip at the pin's height, where
  # timing-driven placement may have drawn it away towards its loads.
  set strip_x [expr {$index % 2 ? [$pin xMin] - $strip_offset - [[$port_buffer getMaster] getWidth]
                                : [$pin xMax] + $strip_offset}]
  $port_buffer setLocation $strip_x [expr {round($y * $dbu)}]
  $port_buffer setPlacementStatus PLACED

  set name provide_repeater_[string map {[ _ ] {}} [$term getName]]
  if {[$term getIoType] eq "INPUT"} {
    set net [[signal_iterm $port_buffer OUTPUT] getNet]
    insert_buffer -buffer_cell $repeater -net [$net getName] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set crossing [[signal_iterm $port_buffer OUTPUT] getNet]
  } else {
    set input [signal_iterm $port_buffer INPUT]
    set load  [get_pins [$port_buffer getName]/[[$input getMTerm] getName]]
    insert_buffer -buffer_cell $repeater -load_pins $load \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set crossing [[signal_iterm $port_buffer INPUT] getNet]
  }

  # The repeater is the crossing net's other end.
  set new ""
  foreach iterm [$crossing getITerms] {
    if {[$iterm getInst] ne $port_buffer} {
      set new [$iterm getInst]
    }
  }
  if {$new eq "" || ![string match ${name}* [$new getName]]} {
    utl::error FLW 965 "No repeater on the crossing net of [$term getName]."
  }
  set_dont_touch [$new getName]

  # The estimates of placement price every wire on a low layer, so repair
  # would break the crossing with buffers, which can stand only beside the
  # bank and so would lead the route into a channel. The crossing net is
  # left as it is; routed on M6 it meets its limits (see the run record).
  set_dont_touch [$crossing getName]
  incr inserted
}
utl::info FLW 963 "$inserted provide repeaters at the spine's edges."
