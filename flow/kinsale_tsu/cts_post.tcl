# ============================================================================
# cts_post.tcl                    Top clock balance, macro pins and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree is built, so the spare flops are now kept from the repairs too.
keep_spare_flops

set delay_cell  BUFx4f_ASAP7_75t_L
set macro_cell  BUFx12f_ASAP7_75t_L

# Midway between early and late arrival of a rising clock at SS (or at
# the scene named), in ps.
proc slow_arrival {pin {clock clk_core} {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins {clock clk_core} {scene slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [slow_arrival $pin $clock $scene]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  expr {$sum / $count}
}

# The registers that a net of the clock tree reaches, through buffers.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Latency inside the bank
# ----------------------------------------------------------------------------

# The bank's timing view gives the earliest and latest path from its clock
# pin to its registers (min and max_clock_tree_path) against the slew at the
# pin. Their middle, at the slew that the tap gives, stands for the mean
# latency of the bank's registers.
set bank_view ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[file tail $library] eq "$::env(BANK_NAME)_ss.lib"} {
    set bank_view $library
  }
}
set file [open $bank_view]
set text [read $file]
close $file

proc table_at {text kind slew} {
  set start [string first "timing_type : $kind" $text]
  if {$start < 0} {
    utl::error FLW 970 "The bank's view has no $kind."
  }
  set text [string range $text $start end]
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set values [split $values ,]
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  regexp $pattern $::bank_view_text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
set ::bank_view_text $text

proc bank_latency {slew} {
  expr {([table_at $::bank_view_text min_clock_tree_path $slew]
         + [table_at $::bank_view_text max_clock_tree_path $slew]) / 2}
}

proc pin_slew {pin} {
  if {[catch {get_property [get_pins $pin] slew_max} slew] || $slew eq ""} {
    return 20.0
  }
  return $slew
}

# ----------------------------------------------------------------------------
# Balance of the top's registers against the banks'
# ----------------------------------------------------------------------------

# For each pair of banks, the registers of its leaf tree are brought to
# the banks' mean register latency: delay buffers go ahead of the leaf root
# where the top's registers are early, and ahead of the bank pins where
# they are late. Each buffer is kept only if it brings the two closer.
estimate_parasitics -placement

# TOP_BALANCE_OFFSET (ps) moves the target of the top's registers against
# the banks' estimate. At 32 queues the routed top registers arrived 16 ps
# after this estimate, and the far pairs of banks 18 ps before the near
# ones, so the top ended 25 ps after the mean of all the block's registers,
# which flat timing's port budgets count from (run top_q32c).
set ::balance_offset [expr {[info exists ::env(TOP_BALANCE_OFFSET)] ? $::env(TOP_BALANCE_OFFSET) : 0}]

proc row_banks {row} {
  list "u_bank[expr {2 * $row}]/clk_core" "u_bank[expr {2 * $row + 1}]/clk_core"
}

proc row_offset {row} {
  set bank_times {}
  foreach pin [row_banks $row] {
    lappend bank_times [expr {[slow_arrival $pin] + [bank_latency [pin_slew $pin]]}]
  }
  set banks [expr {[tcl::mathop::+ {*}$bank_times] / [llength $bank_times] + $::balance_offset}]
  set leaf [[[[ord::get_db_block] findInst clk_core_leaf${row}_buffer] findITerm Y] getNet]
  set top [mean_arrival [registers_below $leaf]]
  list $banks $top
}

foreach row $::top_leaf_rows {
  lassign [row_offset $row] banks top
  set start [expr {$banks - $top}]
  set steps 0
  while {$steps < 12} {
    set gap [expr {$banks - $top}]
    if {$gap > 0} {
      set loads [list "clk_core_leaf${row}_buffer/A"]
    } else {
      set loads [row_banks $row]
    }
    set box [[$block findInst clk_core_leaf${row}_buffer] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu) + 0.27}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $delay_cell \
                  -location [list $x $y] \
                  -buffer_name clk_core_delay${row}_buffer -net_name clk_core_delay$row]
    estimate_parasitics -placement
    lassign [row_offset $row] banks top
    if {abs($banks - $top) >= abs($gap)} {
      # The buffer overshoots: take it out again.
      set inst [$block findInst [get_full_name $buffer]]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      lassign [row_offset $row] banks top
      break
    }
    incr steps
  }
  utl::info FLW 971 [format "Pair %d: bank registers %.1f ps, top registers %.1f ps at SS (%.1f before), %d delay buffers." \
    $row $banks $top $start $steps]
}

# ----------------------------------------------------------------------------
# Reference root in shift
# ----------------------------------------------------------------------------

# In shift clk_test clocks both roots, so the registers of the reference
# domain and those of the core must see it at the same time, or the
# crossings between them and the scan chain through them miss hold. The
# flow times only the functional clocks, so each root's shift latency is
# taken as the arrival of clk_test at its mux plus the latency of its tree
# below the mux. Buffers of the tree's kind go ahead of the reference mux's
# clk_test input, which no functional path uses, while they bring the two
# closer at both SS and FF; delay cells of another kind would match them
# at one corner only.
set core_mux u_clock_reset.u_core_clock_mux.u_select
set ref_mux  u_clock_reset.u_ref_clock_mux.u_select
set ref_root [[[$block findInst $ref_mux] findITerm Y] getNet]
set ref_registers [registers_below $ref_root]

# Core minus reference latency in shift, at SS and at FF
proc shift_gaps {core_mux ref_mux core_registers ref_registers} {
  set gaps {}
  foreach scene {slow fast} {
    set core_tree [expr {[mean_arrival $core_registers clk_core $scene]
                         - [slow_arrival $core_mux/A1 clk_core $scene]}]
    set ref_tree  [expr {[mean_arrival $ref_registers clk_ref $scene]
                         - [slow_arrival $ref_mux/A1 clk_ref $scene]}]
    lappend gaps [expr {[slow_arrival $core_mux/B1 clk_test $scene] + $core_tree
                        - [slow_arrival $ref_mux/B1 clk_test $scene] - $ref_tree}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

set core_registers {}
foreach net $::top_leaf_nets {
  lappend core_registers {*}[registers_below $net]
}
set gaps [shift_gaps $core_mux $ref_mux $core_registers $ref_registers]
set start $gaps
set steps 0
[$block findInst $ref_mux] setDoNotTouch 0
while {$steps < 32 && [lindex $gaps 0] > 0} {
  lassign [[$block findInst $ref_mux] getLocation] x y
  set buffer [insert_buffer -load_pins [list $ref_mux/B1] -buffer_cell $delay_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]] \
                -buffer_name clk_test_delay_buffer -net_name clk_test_delay]
  estimate_parasitics -placement
  set tried [shift_gaps $core_mux $ref_mux $core_registers $ref_registers]
  if {[worst_gap $tried] >= [worst_gap $gaps]} {
    set inst [$block findInst [get_full_name $buffer]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    [[$block findInst $ref_mux] findITerm B1] disconnect
    [[$block findInst $ref_mux] findITerm B1] connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    break
  }
  set gaps $tried
  incr steps
}
[$block findInst $ref_mux] setDoNotTouch 1
utl::info FLW 976 [format "Shift: core registers %.1f ps after the reference registers at SS and %.1f at FF (%.1f and %.1f before), %d buffers." \
  {*}$gaps {*}$start $steps]

# ----------------------------------------------------------------------------
# Macro clock pins and the forwarded clock
# ----------------------------------------------------------------------------

# Each event file clock pin gets a buffer of its own beside it, fed from the
# net of the tree that brings it the clock closest to the registers' mean
# latency at SS. The forwarded clock buffer is fed likewise, judged at the
# clk_core_out port. The nearest nets are tried, and each try is undone.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set registers {}
foreach net $::top_leaf_nets {
  lappend registers {*}[registers_below $net]
}
set target [mean_arrival $registers]

# Nets of the tree, with the clock's arrival at their drivers
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|clk_core_)} [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]
      || ![llength [registers_below $net]]} {
    continue
  }
  set arrival [slow_arrival "[$driver getName]/Y"]
  if {$arrival ne ""} {
    lassign [$driver getLocation] x y
    lappend tree [list $net $x $y $arrival]
  }
}

# The nets within reach um whose drivers give the clock nearest to aim ps.
proc candidate_nets {tree x y aim count {reach 80}} {
  set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set near {}
  set all {}
  foreach candidate $tree {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    lappend all [list $distance $net]
    if {$distance <= $reach} {
      lappend near [list [expr {abs($arrival - $aim)}] $net]
    }
  }
  if {![llength $near]} {
    set near $all
  }
  lmap candidate [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]] {lindex $candidate 1}
}

foreach pin $::top_macro_clock_pins {
  lassign $pin name term
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $term]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set beside [expr {$pin_x < [$box xCenter] ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
  set place [list [expr {$beside / double($dbu)}] [expr {$pin_y / double($dbu)}]]

  set best ""
  foreach net [candidate_nets $tree $pin_x $pin_y [expr {$target - 40}] 6] {
    $iterm connect $net
    insert_buffer -load_pins [list $name/$term] -buffer_cell $macro_cell -location $place \
      -buffer_name macro_clock_buffer -net_name macro_clock
    estimate_parasitics -placement
    set arrival [slow_arrival $name/$term]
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
    utl::error FLW 972 "No net of the clock tree reaches $name/$term."
  }
  lassign $best net arrival
  $iterm connect $net
  insert_buffer -load_pins [list $name/$term] -buffer_cell $macro_cell -location $place \
    -buffer_name macro_clock_buffer -net_name macro_clock
  utl::info FLW 973 [format "Clock pin %s/%s fed from %s: %.1f ps at SS, registers %.1f ps." \
    $name $term [$net getName] $arrival $target]
}

foreach pin $::top_forward_pin {
  lassign $pin name term
  set iterm [[$block findInst $name] findITerm $term]
  lassign [[$block findInst $name] getLocation] x y
  set best ""
  # The taps are ranked by the clock at their driver, against the mean less
  # the delay from a driver to the port, which is measured on the nearest
  # tap first. A fixed 30 ps left every near tap 23 ps or more late at this
  # stage and 33 ps once routed (run top_10), so the search also reaches
  # the upper levels of the tree in the spine.
  set nearest [lindex [candidate_nets $tree $x $y $target 1] 0]
  $iterm connect $nearest
  estimate_parasitics -placement
  set offset [expr {[slow_arrival [get_ports clk_core_out] clk_core_out]
                    - [lindex [lsearch -inline -index 0 $tree $nearest] 3]}]
  $iterm disconnect
  foreach net [candidate_nets $tree $x $y [expr {$target - $offset}] 16 250] {
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [slow_arrival [get_ports clk_core_out] clk_core_out]
    $iterm disconnect
    if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 974 "No net of the clock tree reaches $name/$term."
  }
  lassign $best net arrival
  $iterm connect $net
  [$block findInst $name] setDoNotTouch 1
  utl::info FLW 975 [format "Forwarded clock from %s: %.1f ps at clk_core_out at SS, registers %.1f ps." \
    [$net getName] $arrival $target]
}

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# The chains were stitched by place after the first placement. Now that
# every flop hangs on a leaf, the flops of each leaf follow each other, so
# that few shift paths cross between leaves and need hold repair. The
# banks' chains keep their places at the head of each chain.
source $::env(TOP_FLOW)/../common/scan.tcl
order_scan_chains_by_clock scan_in scan_out

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper

# Every input port meets a buffer first. Timing repair can take a port's
# buffer out and hang the logic on the port itself, so the buffers are
# put back here and kept from the later repairs. They are SLVT, since the
# repairs cannot size them: in RVT the one ahead of the 400 um of spine
# from scan_in[6] to bank 6 took 61 ps of the top's 150 ps share at 909 ps
# (run top_20e).
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$term getIoType] ne "INPUT"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {!$logic} {
    continue
  }
  lassign [$term getFirstPinLocation] found x y
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  utl::info FLW 977 "Port [$term getName]: buffer put back ahead of $logic loads."
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
