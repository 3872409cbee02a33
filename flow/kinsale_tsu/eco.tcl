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

# Fillers make way for the new cells and are laid again afterwards. The
# repair extracts, routes and extracts again in rounds, and takes back a
# round that makes timing worse.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers

# In func setup is repaired with 15 ps in hand, so that small differences
# between this extraction and sign-off's leave the worst paths met.
set setup_margin [expr {$::env(ECO_MODE) eq "func" ? 15 : 0}]
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_slack "after the repair"
utl::info FLW 981 "Instances before and after the repair: $before, [llength [$block getInsts]]."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
