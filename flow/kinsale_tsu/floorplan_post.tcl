# ============================================================================
# floorplan_post.tcl              Top scan swap after the floorplan
# ============================================================================

# Every flop joins a chain but the stages of the reference reset, core
# release, lock and ENABLE synchronizers, which test mode clears
# asynchronously, the first stage of every other synchronizer, and the
# run control, ENABLE and port qualifier registers, which test mode holds
# in their reset state, and the lock catch, which has no scan twin.
source $::env(TOP_FLOW)/../common/scan.tcl
swap_scan_flops scan_en {*u_ref_reset_sync.stage* *u_release_sync.stage*
                         *u_lock_sync.stage* *u_enable_sync.stage*
                         *_sync.stage1*
                         *u_clock_reset.lock_lost* *u_clock_reset.run_delayed*
                         *u_clock_reset.core_reset_q* *u_clock_reset.link_open_q*
                         *u_clock_reset.drain_q* *u_clock_reset.ports_open_q*
                         *u_reg_port.enable_q* *u_reg_port.ack_open_q*
                         *u_lock_catch.u_flop*}

# Router settings that the database keeps for every later stage
if {[info exists ::env(TOP_ROUTER_SETUP)] && $::env(TOP_ROUTER_SETUP) ne ""} {
  source $::env(TOP_ROUTER_SETUP)
}
