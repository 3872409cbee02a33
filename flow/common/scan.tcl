# ============================================================================
# scan.tcl                        Scan flop swap by odb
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
