# ============================================================================
# place_scan.tcl                  Top scan chains after first placement
# ============================================================================

# Chain k runs from scan_in[k] through the four chains of bank k, bottom to
# top, and then down through a band of the top's own flops to scan_out[k].
# The bands are cut by height, the lowest on chain 0, so that each chain
# takes the flops nearest its way back to the bottom edge.
source $::env(TOP_FLOW)/../common/scan.tcl

set block [ord::get_db_block]

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Moves an instance pin onto a net, and removes a tie cell or buffer that
# drove its old net and now drives nothing.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_drivers $old
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Ports, banks and flops
# ----------------------------------------------------------------------------

set chains 8
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_NAME) && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != $chains} {
  utl::error FLW 950 "Scan: [dict size $banks] banks for $chains chains."
}

# Flops of the reference domain go on chain 0 right after bank 0, ahead of
# the band's core flops, so that both of their crossings to the core domain
# run into scan inputs, and scan_out[0] comes from a core flop like the
# other scan outputs. The clock tree gives both roots one latency in shift.
set reference_root [[[$block findInst u_clock_reset.u_ref_clock_mux.u_select] findITerm Y] getNet]

set core_flops {}
set reference_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [$box xCenter] [$box yCenter]]
  if {[[$inst findITerm CLK] getNet] eq $reference_root} {
    lappend reference_flops $entry
  } else {
    lappend core_flops $entry
  }
}

set total [expr {[llength $core_flops] + [llength $reference_flops]}]
set share [expr {$total / $chains}]
if {[llength $reference_flops] >= $share} {
  utl::error FLW 951 "Scan: [llength $reference_flops] reference flops exceed a chain's share of $share."
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Flops of a band in lanes of 24 from the top down, alternately westward
# and eastward.
proc serpentine {flops} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set order {}
  set lane 0
  for {set start 0} {$start < [llength $flops]} {incr start 24} {
    set members [lrange $flops $start [expr {$start + 23}]]
    if {$lane % 2} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    incr lane
  }
  return $order
}

set core_flops [lsort -integer -index 2 $core_flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$chain == $chains - 1 ? [llength $core_flops] - $start : $share}]
  if {$chain == 0} {
    set count [expr {$share - [llength $reference_flops]}]
  }
  set band [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count

  set order [serpentine $band]
  if {$chain == 0} {
    set order [concat [serpentine $reference_flops] $order]
  }

  # Scan input to the bank's first chain
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $input connect $net
  }
  set bank [dict get $banks $chain]
  for {set link 0} {$link < 4} {incr link} {
    move_pin [$bank findITerm "scan_in\[$link\]"] $net
    set net [new_net "scan_bank${chain}_$link"]
    move_pin [$bank findITerm "scan_out\[$link\]"] $net
  }

  # The band's flops, then the scan output
  foreach flop $order {
    move_pin [$flop findITerm SI] $net
    set output_pin [$flop findITerm QN]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_[$flop getName]"]
      $output_pin connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    remove_dead_drivers $old
  }
  $output connect $net

  utl::info FLW 952 "Scan chain $chain: bank [$bank getName], then [llength $order] top flops, to scan_out\[$chain\]."
}
