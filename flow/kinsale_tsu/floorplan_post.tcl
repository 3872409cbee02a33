# ============================================================================
# floorplan_post.tcl              Top scan swap after the floorplan
# ============================================================================

# Every flop joins a chain but the stages of the reset and lock
# synchronizers, the ENABLE synchronizer, whose stages clear
# asynchronously, and the first stage of every other synchronizer.
source $::env(TOP_FLOW)/../common/scan.tcl
swap_scan_flops scan_en {*u_ref_reset_sync.stage* *u_lock_sync.stage* *u_enable_sync.stage*
                         *_sync.stage1*}
