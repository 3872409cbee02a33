# ============================================================================
# place_scan.tcl                  Bank scan chains after first placement
# ============================================================================

# Four chains, balanced in length, from scan_in[3:0] to scan_out[3:0].
source $::env(BANK_FLOW)/../common/scan.tcl
stitch_scan_chains scan_in scan_out
