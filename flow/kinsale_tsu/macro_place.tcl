# ============================================================================
# macro_place.tcl                 Banks, PLL and event file macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set side_strip $::env(TOP_SIDE_STRIP)
set channel    $::env(TOP_CHANNEL)
set pll_halo   $::env(TOP_PLL_HALO)

# Macro origins are snapped to 0.432 um, a multiple of the site width and of
# the M4 and M5 pitches, so that every macro pin sits on a track.
set snap 0.432

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank N stands in row N / 2 from the bottom. Even banks are on the left in
# R0 and odd banks on the right mirrored about the vertical axis, so that
# every bank has its spine pins towards the spine and its cluster link on
# the block's side edge.
set banks [instances_of $::env(BANK_NAME)]
if {[llength $banks] != 8} {
  utl::error FLW 920 "The top needs eight $::env(BANK_NAME) instances, found [llength $banks]."
}
lassign [size_of [lindex $banks 0]] bank_width bank_height

set left_x  [expr {$core_left + $side_strip}]
set right_x [expr {$core_right - $side_strip - $bank_width}]

foreach bank $banks {
  if {![regexp {(\d+)$} [$bank getName] -> index]} {
    utl::error FLW 921 "Bank [$bank getName] has no index."
  }
  set y [expr {$core_bottom + ($index / 2) * ($bank_height + $channel)}]
  if {$index % 2 == 0} {
    place_fixed $bank $left_x $y R0
  } else {
    place_fixed $bank $right_x $y MY
  }
}

# A bank keeps every third M6 track free for the top, so its tracks must
# fall on the top's, whose M6 grid starts from the core's lower edge.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
foreach bank $banks {
  set offset [expr {[lindex [$bank getOrigin] 1] - [$core yMin]}]
  if {$offset % $m6_step != 0} {
    utl::error FLW 925 "Bank [$bank getName] stands off the top's M6 tracks by [expr {$offset % $m6_step}] units."
  }
}

set top_of_banks [expr {$core_bottom + 4 * $bank_height + 3 * $channel}]
if {$top_of_banks > $core_top + 0.001} {
  utl::error FLW 922 "The banks need $top_of_banks um of core height, the core ends at $core_top."
}

set spine_left  [expr {$left_x + $bank_width}]
set spine_right $right_x
set spine_width [expr {$spine_right - $spine_left}]
set spine_x     [expr {($spine_left + $spine_right) / 2}]
utl::info FLW 923 [format "Spine %.3f um wide, from x %.3f to %.3f." $spine_width $spine_left $spine_right]

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------

# The PLL sits at the spine's centre, in R0 with its pin edge facing down,
# towards the root clock mux and the lower spine.
set pll [lindex [instances_of cluster_pll] 0]
lassign [size_of $pll] pll_width pll_height

set pll_x [expr {round(($spine_x - $pll_width / 2) / $snap) * $snap}]
set pll_y [expr {floor((($core_bottom + $core_top) / 2 - $pll_height / 2) / 2.16) * 2.16}]
place_fixed $pll $pll_x $pll_y R0

set halo_left   [expr {$pll_x - $pll_halo}]
set halo_bottom [expr {$pll_y - $pll_halo}]
set halo_right  [expr {$pll_x + $pll_width + $pll_halo}]
set halo_top    [expr {$pll_y + $pll_height + $pll_halo}]

set bus_channel [expr {min($halo_left - $spine_left, $spine_right - $halo_right)}]
utl::info FLW 924 [format "PLL at (%.3f, %.3f), bus channels of %.3f um beside its halo." \
                     $pll_x $pll_y $bus_channel]

# No cell in the PLL or its halo.
create_blockage -region [list $halo_left $halo_bottom $halo_right $halo_top]

# No signal wire over the PLL or its halo on any layer. The PLL's own eleven
# pins are reached on M5 from below, through a corridor in the lower halo
# that opens only towards the pins, so no other net can use it.
set pin_left  $pll_width
set pin_right 0.0
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_left  [expr {min($pin_left,  [$box xMin] / double($dbu))}]
  set pin_right [expr {max($pin_right, [$box xMax] / double($dbu))}]
}
set corridor_left  [expr {$pll_x + $pin_left - 0.5}]
set corridor_right [expr {$pll_x + $pin_right + 0.5}]
set pin_depth      0.5

proc block_routing {layer_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach layer {M1 M2 M3 M4 M6 M7} {
  block_routing $layer $halo_left $halo_bottom $halo_right $halo_top
}
block_routing M5 $halo_left $halo_bottom $corridor_left $halo_top
block_routing M5 $corridor_right $halo_bottom $halo_right $halo_top
block_routing M5 $corridor_left [expr {$pll_y + $pin_depth}] $corridor_right $halo_top

# On M8 and M9 only the halo ring is blocked here, which keeps the core's
# straps out of it. The PLL's own straps land on its M8 bars inside the
# ring, and the power grid step closes the PLL's area to signals after them.
set pll_right [expr {$pll_x + $pll_width}]
set pll_top   [expr {$pll_y + $pll_height}]
foreach layer {M8 M9} {
  block_routing $layer $halo_left $halo_bottom $halo_right $pll_y
  block_routing $layer $halo_left $pll_top $halo_right $halo_top
  block_routing $layer $halo_left $pll_y $pll_x $pll_top
  block_routing $layer $pll_right $pll_y $halo_right $pll_top
}

# ----------------------------------------------------------------------------
# Event file macros
# ----------------------------------------------------------------------------

# The two event file macros stand at the bottom of the spine, above a band
# for the declaration and register port registers, with their pin edges
# facing each other across the event file logic. The declaration macro is
# on the left, mirrored so its pins face right. Each keeps a channel to its
# neighbouring bank for the bank's spine pins and the spine buses.
set port_band   21.6
set bank_margin 6.912

set memories [instances_of sram_1r1w_128x64]
if {[llength $memories] != 2} {
  utl::error FLW 925 "The event file needs two sram_1r1w_128x64 macros, found [llength $memories]."
}
set declared {}
set provided {}
foreach memory $memories {
  if {[string match *declared* [$memory getName]]} {
    set declared $memory
  } elseif {[string match *provided* [$memory getName]]} {
    set provided $memory
  }
}
if {$declared eq "" || $provided eq ""} {
  utl::error FLW 926 "The event file macros are not named by their side."
}
lassign [size_of $declared] memory_width memory_height

set memory_y [expr {$core_bottom + $port_band}]
set declared_x [expr {ceil(($spine_left + $bank_margin) / $snap) * $snap}]
set provided_x [expr {floor(($spine_right - $bank_margin - $memory_width) / $snap) * $snap}]
place_fixed $declared $declared_x $memory_y MY
place_fixed $provided $provided_x $memory_y R0

utl::info FLW 927 [format "Event file macros at x %.3f and %.3f, %.3f um apart." \
                     $declared_x $provided_x [expr {$provided_x - $declared_x - $memory_width}]]

# ----------------------------------------------------------------------------
# Declaration input bound
# ----------------------------------------------------------------------------

# The declaration link's inputs have 909 - 30 - 550 = 329 ps to reach the
# input buffer's registers, but the placer drew its control registers
# (ready_q, write_pointer) 170 um up the spine toward their other loads,
# which missed setup by 36 ps at 909 ps (run top_20a). Every register
# of the input buffer is bound to the port band under the event file, where
# the declaration pins enter; other cells may share the band.
set bound_top [expr {$memory_y - 1.08}]
set region [odb::dbRegion_create $block decl_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($spine_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($spine_right * $dbu)}] [expr {round($bound_top * $dbu)}]
set group [odb::dbGroup_create $region decl_input]
set bound 0
foreach inst [$block getInsts] {
  if {[string match u_decl_stage.u_input.* [$inst getName]]} {
    $group addInst $inst
    incr bound
  }
}
if {$bound == 0} {
  utl::error FLW 928 "No register of the declaration input buffer to bind."
}
utl::info FLW 932 [format "Declaration input: %d registers bound to x %.3f to %.3f, y %.3f to %.3f." \
                     $bound $spine_left $spine_right $core_bottom $bound_top]
