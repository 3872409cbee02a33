# ============================================================================
# eco_layout.tcl                  Router settings and checks of the ECO
# ============================================================================

# Sourced by the ECO's layout scripts, which call these procedures by
# their purpose.

# Keeps the named nets to a range of routing layers (LOW-HIGH).
proc eco_route_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Counts the faults of the wiring by metal alone and writes the design
# rule violations left in the layout to a report; returns the fault count.
proc eco_layout_check {report} {
  set faults [check_wiring -verbose]
  detailed_route -check_only -output_drc $report
  return $faults
}
