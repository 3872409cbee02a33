# ============================================================================
# floorplan_post.tcl              Bank scan swap after the floorplan
# ============================================================================

# The bank has no synchronizer, so every flop joins a chain.
source $::env(BANK_FLOW)/../common/scan.tcl
swap_scan_flops scan_en
