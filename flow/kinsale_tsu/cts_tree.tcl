# ============================================================================
# cts_tree.tcl                    Top clock trunk and leaf trees
# ============================================================================

# Clock wires are estimated as M5, where the trunk runs, instead of the
# platform's figure for the thin layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell  BUFx12f_ASAP7_75t_L

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc driven_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "Clock tree: no instance $inst_name."
  }
  return [[$inst findITerm $pin_name] getNet]
}

# A buffer placed near {x y} um, fed from input_net, driving a new net of
# the given name, which it returns. The instance takes the name with
# _buffer added, since netlist readers refuse a cell and a net of one name.
proc add_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  place_inst -name ${name}_buffer -cell $cell -location [list $x $y] -status PLACED
  set inst [$block findInst ${name}_buffer]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set pll ""
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cluster_pll"} {
    set pll $inst
  } elseif {$master eq $::env(BANK_NAME) && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}

# Bank clock pins, and the height of each pair's pins
set pin_rows {}
set spine_left  0
set spine_right [[$block getDieArea] xMax]
dict for {index bank} $banks {
  set box [[$bank findITerm clk_core] getBBox]
  dict lappend pin_rows [expr {$index / 2}] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set outline [$bank getBBox]
  if {$index % 2 == 0} {
    set spine_left [expr {max($spine_left, [microns [$outline xMax]])}]
  } else {
    set spine_right [expr {min($spine_right, [microns [$outline xMin]])}]
  }
}
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $pin_rows $row]] 2.0]
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set halo    $::env(TOP_PLL_HALO)
set halo_right [expr {[microns [[$pll getBBox] xMax]] + $halo}]

# ----------------------------------------------------------------------------
# Sinks off the root
# ----------------------------------------------------------------------------

set root_net [driven_net u_clock_reset.u_core_clock_mux.u_select Y]
set bank_pins {}
set registers {}
set ::top_macro_clock_pins {}
set ::top_forward_pin {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $::env(BANK_NAME)} {
    lappend bank_pins $iterm
  } elseif {[$master isBlock]} {
    lappend ::top_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    lappend ::top_forward_pin [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  # The forwarded clock buffer is kept from the repairs, so it is freed here
  # and kept again once it is on its net of the tree.
  $inst setDoNotTouch 0
  $iterm disconnect
}
utl::info FLW 961 "clk_core root: [llength $bank_pins] bank pins, [llength $registers] registers,\
  [llength $::top_macro_clock_pins] macro pins, [llength $::top_forward_pin] other pins."

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk is symmetric about the middle of the bank pins, which the PLL
# halo covers. The split buffer stands level with it in the bus channel on
# the side of the PLL's clock pin, and feeds one buffer between the lower
# pairs and one between the upper pairs. Each of those feeds the taps of
# its two pairs over equal wires, and each tap drives its pair's clock pins
# and the leaf root of the top's registers at that height.
set middle_y  [expr {([lindex $row_y 0] + [lindex $row_y 3]) / 2}]
set channel_x [expr {($halo_right + $spine_right) / 2}]
set split [add_buffer clk_core_split $trunk_cell $channel_x $middle_y $root_net]

set lower [add_buffer clk_core_lower $trunk_cell $spine_x \
             [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}] $split]
set upper [add_buffer clk_core_upper $trunk_cell $spine_x \
             [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}] $split]

set ::top_leaf_nets {}
set ::top_tap_nets  {}
for {set row 0} {$row < 4} {incr row} {
  set feed [expr {$row < 2 ? $lower : $upper}]
  set y [lindex $row_y $row]
  set tap [add_buffer clk_core_tap$row $trunk_cell $spine_x $y $feed]
  lappend ::top_tap_nets $tap
  foreach iterm $bank_pins {
    set index [string range [[$iterm getInst] getName] end end]
    if {$index / 2 == $row} {
      $iterm connect $tap
    }
  }
  lappend ::top_leaf_nets [add_buffer clk_core_leaf$row $leaf_cell $spine_x [expr {$y - 1.08}] $tap]
}

# Each register hangs on the leaf root of the nearest pair that has at
# least 32 of them, so that no leaf tree is too small to balance.
proc nearest_row {y rows row_y} {
  set best [lindex $rows 0]
  foreach row $rows {
    if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $best])} {
      set best $row
    }
  }
  return $best
}

set counts {0 0 0 0}
foreach iterm $registers {
  set row [nearest_row [microns [[[$iterm getInst] getBBox] yCenter]] {0 1 2 3} $row_y]
  lset counts $row [expr {[lindex $counts $row] + 1}]
}
set ::top_leaf_rows {}
for {set row 0} {$row < 4} {incr row} {
  if {[lindex $counts $row] >= 32} {
    lappend ::top_leaf_rows $row
  }
}
foreach iterm $registers {
  set y [microns [[[$iterm getInst] getBBox] yCenter]]
  $iterm connect [lindex $::top_leaf_nets [nearest_row $y $::top_leaf_rows $row_y]]
}

# Leaf roots left without registers are taken out.
for {set row 0} {$row < 4} {incr row} {
  if {$row ni $::top_leaf_rows} {
    set leaf [$block findInst clk_core_leaf${row}_buffer]
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
set ::top_leaf_nets [lmap row $::top_leaf_rows {$block findNet clk_core_leaf$row}]
utl::info FLW 962 "Leaf roots at pairs $::top_leaf_rows, with $counts registers nearest each pair."

detailed_placement
foreach name {clk_core_split clk_core_lower clk_core_upper clk_core_tap0 clk_core_tap1
              clk_core_tap2 clk_core_tap3} {
  [$block findInst ${name}_buffer] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The builder makes the trees under the leaf roots and the reference root,
# and buffers the long clk_ref and clk_test port nets.
set reference_root [driven_net u_clock_reset.u_ref_clock_mux.u_select Y]
set clk_nets [lmap net $::top_leaf_nets {$net getName}]
lappend clk_nets [$reference_root getName]
foreach port {clk_ref clk_test} {
  lappend clk_nets [[[$block findBTerm $port] getNet] getName]
}

clock_tree_synthesis -clk_nets $clk_nets -buf_list $leaf_cell -root_buf $leaf_cell \
  -apply_ndr root_only

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
