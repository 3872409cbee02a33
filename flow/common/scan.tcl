# ============================================================================
# scan.tcl                        Scan flop swap and stitching by odb
# ============================================================================

# Replaces every flop by its scan twin of the same drive and Vt, keeping its
# name: DFFHQN by SDFH, DFFLQN by SDFL. The scan enable goes to the port
# named, and each scan input takes the flop's own data net until the chains
# are stitched, so the function is unchanged in both states of the enable.
# Instances that match keep_patterns (synchronizer stages, run control and
# the lock catch) stay as they are, and the log names each of them. A flop
# of any other kind is an error, since it cannot join a chain.
proc swap_scan_flops {scan_enable {keep_patterns {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable]
  if {$enable_term eq "NULL"} {
    utl::error FLW 910 "No port $scan_enable for the scan enable."
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept    {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]

    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
        || [string match ICG* $master]} {
      continue
    }
    if {[string match SDF* $master]} {
      continue
    }

    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend kept "$name ($master)"
      continue
    }

    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
      utl::error FLW 911 "Flop $name is a $master, which has no scan twin."
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      utl::error FLW 912 "No scan twin SDF${edge}x${drive}_$suffix for $name."
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
  }

  utl::info FLW 913 "Scan swap: $swapped flops swapped, [llength $kept] kept."
  foreach flop [lsort $kept] {
    utl::info FLW 917 "Out of scan: $flop."
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Stitches every scan flop into one chain per scan input, by location, after
# a first global placement. The flops are cut into as many horizontal bands
# of equal count as there are chains, and each band into an even number of
# lanes, which the chain runs through in turn, westward and back. A chain
# therefore starts and ends on the east side, where the scan ports are.
# SDFH has only QN, so every stage inverts; each chain's length is reported
# with the inversion that its output shows.
proc stitch_scan_chains {input_bus output_bus {lanes 8}} {
  set block [ord::get_db_block]

  set inputs {}
  set outputs {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp "^${input_bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
      dict set inputs $bit $term
    } elseif {[regexp "^${output_bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
      dict set outputs $bit $term
    }
  }
  set chains [dict size $inputs]
  if {$chains == 0 || $chains != [dict size $outputs]} {
    utl::error FLW 914 "Scan ports do not pair: $chains inputs, [dict size $outputs] outputs."
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set x [[$inst getBBox] xCenter]
      set y [[$inst getBBox] yCenter]
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $chains * $lanes} {
    utl::error FLW 915 "Only $total scan flops for $chains chains."
  }

  # Bands of equal count, lowest band on the first chain
  set flops [lsort -real -index 2 $flops]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total - $start) / ($chains - $chain)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Lanes of the band, alternately westward and eastward
    set order {}
    set lane_start 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_length [expr {($length - $lane_start) / ($lanes - $lane)}]
      set members [lrange $band $lane_start [expr {$lane_start + $lane_length - 1}]]
      incr lane_start $lane_length
      if {$lane % 2 == 0} {
        set members [lsort -real -decreasing -index 1 $members]
      } else {
        set members [lsort -real -increasing -index 1 $members]
      }
      foreach member $members {
        lappend order [lindex $member 0]
      }
    }

    # Scan input, flop to flop, scan output
    set net [[dict get $inputs $chain] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [[dict get $inputs $chain] getName]]
      [dict get $inputs $chain] connect $net
    }
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set port [dict get $outputs $chain]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_dead_drivers $old_net
    }
    $port connect $net

    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    utl::info FLW 916 "Scan chain $chain: $length flops from ${input_bus}\[$chain\] to ${output_bus}\[$chain\], output $polarity."
  }
}

# Removes the buffers and tie cells that drove a scan output before the
# chain took it, once nothing reads them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq "NULL"
        || ![regexp {^(BUF|TIE|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Chain order by clock net
# ----------------------------------------------------------------------------

# Once the clock tree is built, orders the flops of each chain so that
# flops on one clock net follow each other. A shift path between two flops
# of one leaf sees no skew, and needs little or no hold repair, where one
# between two leaves or gated branches sees their full skew. The chains keep
# their members and their ports, and blocks in a chain (a partition's own
# chains) keep their places. Each run of flops between two such fixed
# elements is laid anew from the place where the chain stands: the clock
# net with the nearest flop comes next, and its flops follow each time the
# nearest left, so that a net's flops stay together and no link runs far.
# Buffers that drove only scan inputs go.
proc order_scan_chains_by_clock {input_bus output_bus} {
  set block [ord::get_db_block]

  set before 0
  set after  0
  set chains 0
  set rising_before  0
  set rising_after   0
  set length_before  0.0
  set length_after   0.0
  set longest_before 0.0
  set longest_after  0.0
  foreach term [$block getBTerms] {
    if {![regexp "^${input_bus}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
      continue
    }
    set output_term [$block findBTerm "${output_bus}\[$bit\]"]
    if {$output_term eq "NULL"} {
      utl::error FLW 985 "Scan input [$term getName] has no output ${output_bus}\[$bit\]."
    }
    lassign [scan_chain_elements $term $output_term] source elements sink
    incr chains

    # Runs of flops between fixed elements, each begun from the place where
    # the chain stands before it
    set order {}
    set run {}
    lassign [scan_net_place $source] x y
    foreach element [concat $elements [list END]] {
      if {$element ne "END" && [scan_is_flop $element]} {
        lappend run $element
        continue
      }
      lassign [scan_run_by_domain $run $x $y] ordered x y
      set order [concat $order $ordered]
      set run {}
      if {$element ne "END"} {
        lappend order $element
        lassign [scan_place $element] x y
      }
    }

    incr before [scan_clock_changes $elements]
    incr after  [scan_clock_changes $order]
    incr rising_before [lindex [scan_rising_links $elements] 1]
    incr rising_after  [lindex [scan_rising_links $order] 1]
    lassign [scan_link_lengths $elements] length longest
    set length_before [expr {$length_before + $length}]
    set longest_before [expr {max($longest_before, $longest)}]
    lassign [scan_link_lengths $order] length longest
    set length_after [expr {$length_after + $length}]
    set longest_after [expr {max($longest_after, $longest)}]

    # Each element's scan input on the output of the one before
    set net $source
    foreach element $order {
      set input [scan_element_input $element]
      if {[$input getNet] ne $net} {
        set old [$input getNet]
        $input disconnect
        if {$old ne "NULL"} {
          remove_dead_drivers $old
        }
        $input connect $net
      }
      set net [[scan_element_output $element] getNet]
    }
    if {[$sink getNet] ne $net} {
      set old [$sink getNet]
      $sink disconnect
      if {$old ne "NULL"} {
        remove_dead_drivers $old
      }
      $sink connect $net
    }
  }
  utl::info FLW 986 "Scan order by clock net: $chains chains, clock net changes along the chains $before before, $after after, with a later clock at the capturing flop $rising_before before, $rising_after after."
  utl::info FLW 989 [format "Scan links from place to place: %.0f um before, %.0f um after, the longest %.1f um before, %.1f um after." \
    $length_before $length_after $longest_before $longest_after]
  return $after
}

# Scan input and output pins of a chain element: a scan flop, or a block
# whose chains are joined in the order they were stitched.
proc scan_is_flop {element} {
  expr {[string first , $element] < 0 && [string match SDF* [[$element getMaster] getName]]}
}

proc scan_element_input {element} {
  if {[scan_is_flop $element]} {
    return [$element findITerm SI]
  }
  return [dict get $::scan_block_pins $element input]
}

proc scan_element_output {element} {
  if {[scan_is_flop $element]} {
    return [$element findITerm QN]
  }
  return [dict get $::scan_block_pins $element output]
}

# Walks a chain from its input port to its output port. Returns the net
# that feeds the first element (behind the port's buffers), the elements
# in chain order, and the pin nearest the chain's end that leads to the
# output port. Buffers and inverters on the way are stepped through.
proc scan_chain_elements {input_term output_term} {
  set ::scan_block_pins [dict create]

  # Output side: the input of the buffer nearest the last element that
  # serves the port alone. A buffer whose output also feeds logic, as
  # design repair leaves on a flop's output, keeps its input.
  set sink $output_term
  set net [$output_term getNet]
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
        || [scan_net_readers $net] != 1} {
      break
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }

  # Input side, then element by element up to the sink
  set net [$input_term getNet]
  set source ""
  set elements {}
  set guard 0
  while {1} {
    lassign [scan_next_pin $net $sink] pin reached
    if {$pin eq "SINK" && $source ne ""} {
      break
    }
    if {$pin eq "NULL" || $pin eq "SINK"} {
      utl::error FLW 987 "Scan chain from [$input_term getName] ends at net [$net getName]."
    }
    if {$source eq ""} {
      set source $reached
    }
    set inst [$pin getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> link
      set output [$inst findITerm "scan_out\[$link\]"]
      set key "$inst,$link"
      dict set ::scan_block_pins $key input $pin
      dict set ::scan_block_pins $key output $output
      set net [$output getNet]
      set inst $key
    }
    lappend elements $inst
    if {[incr guard] > 100000} {
      utl::error FLW 988 "Scan chain from [$input_term getName] does not end."
    }
  }
  return [list $source $elements $sink]
}

# Input pins and ports that a net feeds.
proc scan_net_readers {net} {
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr readers
    }
  }
  return $readers
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next element's scan input on a net or behind buffers and inverters
# that it drives, with the net that the pin hangs on, or SINK where the
# chain's sink comes first.
proc scan_next_pin {net sink} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$sink getNet] eq $net} {
      return [list SINK $net]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set term [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $term eq "SI"} {
        return [list $iterm $net]
      }
      if {[$master isBlock] && [string match scan_in* $term]} {
        return [list $iterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  return [list NULL NULL]
}

proc scan_clock_net {element} {
  if {[scan_is_flop $element]} {
    return [[[$element findITerm CLK] getNet] getName]
  }
  return ""
}

proc scan_clock_changes {elements} {
  set changes 0
  set previous ""
  foreach element $elements {
    if {![scan_is_flop $element]} {
      set previous ""
      continue
    }
    set clock [scan_clock_net $element]
    if {$previous ne "" && $clock ne $previous} {
      incr changes
    }
    set previous $clock
  }
  return $changes
}

# The net at the root of a flop's clock: the clock net is followed up
# through buffers, inverters and clock gates to the first net that some
# other cell or a port drives.
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      continue
    }
    break
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# A run of flops split by the root of their clocks, each root's flops
# together and the roots in the order in which the chain first meets them,
# so that a chain stitched with one clock domain after another, such as one
# that ends in the core domain on purpose, keeps that order. Each root's
# flops go by scan_run_by_clock, from the place where the one before ended.
# Returns the order and that last place.
proc scan_run_by_domain {run x y} {
  set domains [dict create]
  foreach flop $run {
    dict lappend domains [scan_clock_root $flop] $flop
  }
  set order {}
  dict for {root members} $domains {
    set part [scan_run_by_clock $members $x $y]
    set order [concat $order $part]
    if {[llength $part]} {
      lassign [scan_place [lindex $part end]] x y
    }
  }
  return [list $order $x $y]
}

proc scan_run_by_clock {run x y} {
  set groups [dict create]
  set arrival [dict create]
  foreach flop $run {
    lassign [scan_place $flop] flop_x flop_y
    set clock [scan_clock_net $flop]
    dict lappend groups $clock [list $flop $flop_x $flop_y]
    if {![dict exists $arrival $clock]} {
      dict set arrival $clock [scan_clock_arrival $flop]
    }
  }

  # The next clock net is one near the chain's end: of those whose nearest
  # flop lies within the reach of the nearest net, the latest that the
  # clock reaches no later than the net before, so that the shift path
  # between them needs no hold repair, or else the latest of all, from
  # which the chain can go on down. Its flops follow, each time the
  # nearest left. The reach of 10 um takes in a leaf's neighbours, whose
  # flops lie within some 6 um of each other.
  set reach 10.0
  set order {}
  set last_arrival ""
  while {[dict size $groups]} {
    set distances [dict create]
    dict for {clock members} $groups {
      set nearest ""
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      dict set distances $clock $nearest
    }
    set closest [tcl::mathfunc::min {*}[dict values $distances]]
    set below ""
    set latest ""
    dict for {clock distance} $distances {
      if {$distance > $closest + $reach} {
        continue
      }
      set time [dict get $arrival $clock]
      if {$latest eq "" || $time > [dict get $arrival $latest]} {
        set latest $clock
      }
      if {$last_arrival ne "" && $time <= $last_arrival
          && ($below eq "" || $time > [dict get $arrival $below])} {
        set below $clock
      }
    }
    set next [expr {$below ne "" ? $below : $latest}]
    set last_arrival [dict get $arrival $next]

    set members [dict get $groups $next]
    dict unset groups $next
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $members $nearest] flop x y
      lappend order $flop
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $order
}

# Early arrival of the rising clock at a flop at the fast corner, as the
# timer has it with the tree built; 0 where it has none.
proc scan_clock_arrival {flop} {
  set pin [get_pins -quiet "[$flop getName]/CLK"]
  if {$pin eq ""} {
    return 0.0
  }
  set time [get_property $pin arrival_min_rise]
  if {![string is double -strict $time]} {
    return 0.0
  }
  return $time
}

# Shift paths between two clock nets along a chain, and those of them
# where the clock reaches the capturing flop later than the launching one.
proc scan_rising_links {elements} {
  set links 0
  set rising 0
  set previous ""
  foreach element $elements {
    if {![scan_is_flop $element]} {
      set previous ""
      continue
    }
    if {$previous ne "" && [scan_clock_net $element] ne [scan_clock_net $previous]} {
      incr links
      if {[scan_clock_arrival $element] > [scan_clock_arrival $previous]} {
        incr rising
      }
    }
    set previous $element
  }
  list $links $rising
}

# Place of an element in um: a flop's centre, or a block's scan pin.
proc scan_place {element} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[scan_is_flop $element]} {
    set box [$element getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  lassign [[scan_element_output $element] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place of the driver of a net, or of its port.
proc scan_net_place {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [scan_net_driver $net]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  foreach term [$net getBTerms] {
    lassign [$term getFirstPinLocation] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return {0 0}
}

# Wire along a chain in um, from element to element by their places: the
# sum and the longest link.
proc scan_link_lengths {elements} {
  set total 0.0
  set longest 0.0
  set previous ""
  foreach element $elements {
    set place [scan_place $element]
    if {$previous ne ""} {
      set length [expr {abs([lindex $place 0] - [lindex $previous 0])
                        + abs([lindex $place 1] - [lindex $previous 1])}]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
    }
    set previous $place
  }
  list $total $longest
}
