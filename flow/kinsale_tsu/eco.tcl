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

# With ECO_BOTH_MODES set, both passes time func and shift in one
# session: the flow's corners become the func scenes, and shift gets two
# scenes of its own on the same libraries. Every repair then sees setup
# and hold of both modes, and the swap below reads shift hold from timing.
# The constraints' port budgets are measured from the clock tree of their
# own mode, so each mode's scenes stand before its constraints are read.
set both_modes [expr {[info exists ::env(ECO_BOTH_MODES)] && $::env(ECO_BOTH_MODES) eq "1"}]
set ::clock_tree_built 1
set ::kinsale_layout 1
if {$both_modes} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set eco_scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(TOP_SDC)
  }
  set_mode $::env(ECO_MODE)
} else {
  set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
  source $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set eco_scenes [list $::env(ECO_MODE) slow slow $::env(ECO_MODE) fast fast]
}

proc extracted_slack {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  if {$::both_modes} {
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
  }
  foreach {mode corner scene} $::eco_scenes {
    utl::info FLW 980 [format "%s, %s, at %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $mode $label $corner [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [total_negative_slack -min -scene $scene]]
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

# With both modes in view, hold repair also keeps the functional setup's
# 15 ps in hand. Without that bound the shift hold buffers on the
# declaration inputs took their setup from 5.1 to 0.2 ps (run top_q32b).
# The layout settings may keep the repair from padding ends that already
# meet the margin (ECO_HOLD_PAD, ECO_HOLD_ARGS).
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
if {$both_modes} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 15 {*}$hold_args
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
}

# A hold buffer can end up driving a port on its own: in run top_22a a
# weak delay cell on scan_out[3] gave 331 ps of slew against 320 at
# sign-off, which this session's wires put under the limit. Design repair
# runs again on what the hold repair added, with 10% of slew in hand.
repair_design -slew_margin 10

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
# With both modes in the session, hold through the cell is timed in every
# scene of both modes and must keep the margin alone.
proc end_slack {end side} {
  set paths [find_timing_paths -to $end -path_delay $side]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc through_slack {pin side} {
  if {!$::both_modes} {
    set paths [find_timing_paths -through $pin -path_delay $side]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  }
  set worst 1e9
  foreach {mode corner scene} $::eco_scenes {
    set_mode $mode
    set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  set_mode $::env(ECO_MODE)
  return $worst
}

set hold_allowance [expr {$both_modes ? 0 : 10}]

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
        if {$setup > $best_slack && [through_slack [get_pins $name/Y] min] >= $margin + $hold_allowance} {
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
