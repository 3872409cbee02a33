# ============================================================================
# eco.tcl                         Top timing repair on the routed database
# ============================================================================

# Run in a session of the flow on the routed and filled top, once for each
# mode: ECO_MODE is shift or func, ECO_INPUT and ECO_OUTPUT the databases.
# Repairs the setup and hold misses that only extracted wires show, at SS
# and FF, and routes the changed nets again. Cells that are not changed
# stay in place.
#
# The flow before routing times the functional clocks alone, in which the
# two domains are asynchronous. In shift clk_test clocks both, so their
# crossings and the scan chain through the register port are repaired for
# hold in a session of their own, with the shift constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
  foreach corner {slow fast} {
    utl::info FLW 980 [format "%s, %s, at %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $::env(ECO_MODE) $label $corner [worst_slack -max -scene $corner] \
      [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner] \
      [total_negative_slack -min -scene $corner]]
  }
}

extracted_slack "before the repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers make way for the new cells and are laid again afterwards. In func
# setup is repaired with 15 ps in hand, so that small differences between
# this extraction and sign-off's leave the worst paths met.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

global_route -start_incremental
if {$::env(ECO_MODE) eq "func"} {
  # The clear and set pins of the run control registers hang on the
  # inverted test_mode. The case analysis makes that net constant, so no
  # repair sees its slew, which broke the limit on extracted wires (480 ps
  # against 320 in run top_10, where sign-off judges it all the same).
  # Design repair runs once with test_mode free.
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 15
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Last setup misses behind delay cells
# ----------------------------------------------------------------------------

# The shift pass repairs hold without the functional setup in view. At 909
# ps it put a weak delay cell on the declaration input's task counter,
# whose 139 ps slew cost 83 ps and a 56 ps setup time on a path of 329 ps
# (run top_20b), and the setup repair set that end apart. On the worst
# path of each end within the repair's 15 ps of setup margin, which the
# new wires may still take, each delay cell is swapped for the slowest cell
# of its Vt among the stronger delay cells and the buffers that brings the
# end to that margin, or else for the one that gives it the most slack.
# Hold through the cell must keep the margin and 10 ps more in this mode,
# since on the declaration inputs shift hold read 8 ps below functional
# hold (run top_20f); sign-off and flat timing judge shift hold again.
proc end_slack {end side} {
  set paths [find_timing_paths -to $end -path_delay $side]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc through_slack {pin side} {
  set paths [find_timing_paths -through $pin -path_delay $side]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

if {$::env(ECO_MODE) eq "func"} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set swaps 0
  foreach path [find_timing_paths -path_delay max -slack_max 15 -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      if {[regexp {^(.+)/[A-Z]+$} [get_full_name [$point pin]] -> name]
          && [$block findInst $name] ne "NULL"
          && [regexp {^HB\d+xp67_ASAP7_75t_([A-Z]+)$} [[[$block findInst $name] getMaster] getName] -> vt]} {
        lappend cells [list $name $vt]
      }
    }
    foreach entry [lsort -unique $cells] {
      lassign $entry name vt
      set original [[[$block findInst $name] getMaster] getName]
      set best_master $original
      set best_slack  [end_slack $end max]
      set reached 0
      regexp {^HB(\d+)xp67} $original -> size
      set candidates {}
      for {set stronger [expr {$size + 1}]} {$stronger <= 4} {incr stronger} {
        lappend candidates HB${stronger}xp67_ASAP7_75t_$vt
      }
      foreach drive {2 3 4} {
        lappend candidates BUFx${drive}_ASAP7_75t_$vt
      }
      foreach candidate $candidates {
        if {$reached || ![replace_cell $name $candidate]} {
          continue
        }
        set setup [end_slack $end max]
        if {$setup > $best_slack && [through_slack [get_pins $name/Y] min] >= $margin + 10} {
          set best_master $candidate
          set best_slack  $setup
          set reached [expr {$setup >= 15}]
        }
      }
      replace_cell $name $best_master
      if {$best_master ne $original} {
        incr swaps
        utl::info FLW 983 [format "%s: %s for %s, setup at %s %.1f ps." $name $best_master $original \
                             [get_full_name $end] $best_slack]
      }
    }
  }
  utl::info FLW 984 "$swaps delay cells on ends within the setup margin swapped."
}

detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the nets of new, resized or moved cells lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]
      && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "[dict size $touched] nets routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_MODE)_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_slack "after the repair"
utl::info FLW 981 "Instances before and after the repair: $before, [llength [$block getInsts]]."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
