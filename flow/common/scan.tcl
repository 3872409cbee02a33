# ============================================================================
# scan.tcl                        Scan flop swap and stitching by odb
# ============================================================================

# Replaces every flop by its scan twin of the same drive and Vt, keeping its
# name: DFFHQN by SDFH, DFFLQN by SDFL. The scan enable goes to the port
# named, and each scan input takes the flop's own data net until the chains
# are stitched, so the function is unchanged in both states of the enable.
# Instances that match keep_patterns (synchronizer stages) stay as they are.
# A flop of any other kind is an error, since it cannot join a chain.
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
  set kept    0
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
      incr kept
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

  utl::info FLW 913 "Scan swap: $swapped flops swapped, $kept kept."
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
