# ============================================================================
# estimates.tcl                   Drop and congestion before the tree
# ============================================================================

# Run in a session of the flow on the placed stage. The supply drop is
# estimated at SS with every net toggling 0.2 times a cycle, fed along the
# top straps, which are the block's supply pins. The congestion comes from a
# trial global route. Neither changes the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set_power_activity -input  -activity 0.2
set_power_activity -global -activity 0.2
report_power > $::env(REPORTS_DIR)/3_estimate_power.rpt

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/3_estimate_$net.csv
}

source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/3_estimate_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
