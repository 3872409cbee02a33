# ============================================================================
# router_setup.tcl                Router settings kept in the database
# ============================================================================

# The router's own crosstalk cures buffer resets, block inputs and every wire
# over a hardened block, which no limit of the design asks for. At the top
# they added 5,238 buffers after global routing (run top_09), so they are
# turned off once, before placement, and the database keeps the setting.
set_signoff_parts -noise_cures 0

# Area that the repairs may spend for one percent of the period, as the
# level's settings give it (TOP_PERIOD_PRICE).
if {[info exists ::env(TOP_PERIOD_PRICE)]} {
  set_opt_config -area_per_period $::env(TOP_PERIOD_PRICE)
}
