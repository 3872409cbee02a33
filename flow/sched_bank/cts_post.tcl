# ============================================================================
# cts_post.tcl                    Bank clock tree completion and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree is built, so the spare flops are now kept from the repairs too.
source $::env(BANK_FLOW)/../common/spares.tcl
keep_spare_flops

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only now. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Queue macros on the register tree
# ----------------------------------------------------------------------------

# Most registers beside the macros are behind clock gates, so the nearest
# ungated leaf can lie far off. The clock pin of each macro's gate therefore
# gets a buffer of its own beside it, fed from the ungated net of the tree
# that brings the clock to the macro closest to the registers' mean arrival
# at SS. The nearest few nets are tried, and each try is taken out again.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Midway between early and late arrival of the rising clock at SS.
proc slow_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

set clock  [get_name [lindex [all_clocks] 0]]
set target [mean_clock_arrival $clock slow]
set buffer_cell BUFx12f_ASAP7_75t_L
set macro_gate_cell ICGx4_ASAP7_75t_R

set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver ne "NULL" && [regexp {^(BUF|CKINV)} [[$driver getMaster] getName]] && [ungated $net]} {
    lassign [$driver getLocation] x y
    lappend trunk [list $net $x $y]
  }
}

foreach pin $::bank_macro_clock_pins {
  lassign $pin name term macro macro_term
  set iterm [[$block findInst $name] findITerm $term]
  set box   [[$block findInst $name] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set place [list [expr {([$box xMin] - 4 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]

  # A macro's clock gate goes beside its clock pin, and the buffer beside
  # the gate, so that the gated clock has no wire to speak of. The gate is
  # sized up for the macro's clock pin, and the tree's upper levels are
  # tried too, since the gate's delay comes on top of the leaf's.
  set tries 8
  if {$name ne $macro} {
    set gate      [$block findInst $name]
    set macro_pin [[$block findInst $macro] findITerm $macro_term]
    set macro_box [[$block findInst $macro] getBBox]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    $gate setLocation [expr {[$macro_box xMin] - 3 * $dbu}] $pin_y
    set place [list [expr {([$macro_box xMin] - 6 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set tries 24
  }

  set ranked {}
  foreach candidate $trunk {
    lassign $candidate net x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 [expr {$tries - 1}]] {
    set net [lindex $candidate 1]
    $iterm connect $net
    insert_buffer -load_pins [list $name/$term] -buffer_cell $buffer_cell -location $place \
      -buffer_name macro_clock -net_name macro_clock
    estimate_parasitics -placement
    set arrival [slow_arrival $clock $macro/$macro_term]
    set tried_net [$iterm getNet]
    set tried_buffer [clock_driver $tried_net]
    $iterm disconnect
    odb::dbInst_destroy $tried_buffer
    odb::dbNet_destroy $tried_net
    if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "No ungated net of the clock tree reaches $name/$term."
  }
  lassign $best net arrival
  $iterm connect $net
  insert_buffer -load_pins [list $name/$term] -buffer_cell $buffer_cell -location $place \
    -buffer_name macro_clock -net_name macro_clock
  utl::info FLW 922 [format "Clock pin %s/%s fed from %s by its own buffer: %.1f ps at %s/%s at SS, registers %.1f ps." \
    $name $term [$net getName] $arrival $macro $macro_term $target]
}

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# The chains were stitched by place after the first placement. Now that
# every flop hangs on a leaf, the flops of each leaf follow each other, so
# that few shift paths cross between leaves and need hold repair.
source $::env(BANK_FLOW)/../common/scan.tcl
order_scan_chains_by_clock scan_in scan_out

estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -scenes slow

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
