# ============================================================================
# lock_lost_load.tcl              The spliced ECO layout into the flow
# ============================================================================

# Run in a session of the flow on ECO_OUT/final.def. Checks the wiring and
# the routing rules, and writes the routed database of the flow variant.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/final.def

source $::env(ECO_TOOLS)/eco_layout.tcl
set faults [eco_layout_check $::env(ECO_OUT)/final_drc.rpt]
utl::info FLW 998 "ECO: $faults wiring faults in the spliced layout."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
