# ============================================================================
# lock_catch.tcl                  Lock catch beside the PLL's pin edge
# ============================================================================

# The catch flop and its set gate stand just below the PLL's halo, under
# the LOCK pin, so the lock output reaches the set pin on a short stub. The
# stub carries no buffer: the other loads of the lock output hang on one
# named buffer fixed beside the gate, and the stub, the catch cells and
# that buffer are kept from every later repair by dont_touch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_PLL_HALO) * $dbu)}]

set pll  [$block findInst [get_full_name [lindex [get_cells -hierarchical *u_cluster_pll] 0]]]
set lock [$pll findITerm LOCK]
set lock_box [$lock getBBox]
set lock_x   [expr {([$lock_box xMin] + [$lock_box xMax]) / 2}]
set halo_y   [expr {[[$pll getBBox] yMin] - $halo}]
set stub     [$lock getNet]

# Catch cells
set gate ""
set flop ""
set others {}
foreach cell [get_cells -hierarchical *u_lock_catch*] {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {[string match OR2* $master]} {
    set gate $inst
  } elseif {[string match DFFASRHQN* $master]} {
    set flop $inst
  } else {
    lappend others $inst
  }
}
if {$gate eq "" || $flop eq ""} {
  utl::error FLW 944 "No lock catch flop or set gate in the netlist."
}

# Row just below the halo
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMax] <= $halo_y && [$box xMin] <= $lock_x && [$box xMax] >= $lock_x} {
    if {$row eq "" || [$box yMin] > [[$row getBBox] yMin]} {
      set row $candidate
    }
  }
}
if {$row eq ""} {
  utl::error FLW 945 "No row below the PLL halo for the lock catch."
}
set row_box [$row getBBox]
set site    [$row getSpacing]

proc site_busy {block row_box x width} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$row_box yMax] && [$other yMax] > [$row_box yMin]
        && [$other xMin] < $x + $width && [$other xMax] > $x} {
      return [$other xMin]
    }
  }
  return ""
}

# Cells leftwards from the pin, the gate first, each on the first free
# sites. The root clock mux stands to the right of the CLK pin, which lies
# to the right of LOCK.
set right [expr {[$row_box xMin] + (($lock_x - [$row_box xMin]) / $site + 1) * $site}]
foreach inst [concat [list $gate $flop] $others] {
  set width [[$inst getMaster] getWidth]
  set x [expr {$right - $width}]
  while {[set blocker [site_busy $block $row_box $x $width]] ne ""} {
    set x [expr {[$row_box xMin] + (($blocker - $width - [$row_box xMin]) / $site) * $site}]
  }
  if {$x < [$row_box xMin]} {
    utl::error FLW 946 "No room for [$inst getName] below the PLL halo."
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set right $x
  utl::info FLW 947 [format "Lock catch cell %s at (%.3f, %.3f)." [$inst getName] \
                       [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
}

# Stub from LOCK: the set gate and one buffer for every other load
set far_loads {}
foreach iterm [$stub getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} {
    continue
  }
  lappend far_loads $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $buffer_master lock_far_buffer]
set far_net [odb::dbNet_create $block lock_far]
foreach iterm $far_loads {
  $iterm disconnect
  $iterm connect $far_net
}
[$buffer findITerm A] connect $stub
[$buffer findITerm Y] connect $far_net
set width [[$buffer getMaster] getWidth]
set x [expr {$right - $width}]
while {[set blocker [site_busy $block $row_box $x $width]] ne ""} {
  set x [expr {[$row_box xMin] + (($blocker - $width - [$row_box xMin]) / $site) * $site}]
}
$buffer setOrient [$row getOrient]
$buffer setLocation $x [$row_box yMin]
$buffer setPlacementStatus FIRM
$buffer setDoNotTouch 1
$stub setDoNotTouch 1
utl::info FLW 948 [format "Lock stub: %s to the set gate and lock_far_buffer, %d other loads behind it." \
                     [$stub getName] [llength $far_loads]]
