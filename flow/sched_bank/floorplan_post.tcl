# ============================================================================
# floorplan_post.tcl              Bank scan swap after the floorplan
# ============================================================================

# The bank has no synchronizer. Every flop joins a chain but the port
# qualifier, which test mode holds clear.
source $::env(BANK_FLOW)/../common/scan.tcl
swap_scan_flops scan_en {*ports_open*}
