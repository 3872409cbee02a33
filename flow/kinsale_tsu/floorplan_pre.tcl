# ============================================================================
# floorplan_pre.tcl               Hand-placed clock and reset cells kept
# ============================================================================

# The root clock muxes, the test-mode reset selects and the forwarded clock
# buffer are kit cells placed by hand in the RTL. The flow's repairs would
# size, merge or remove them, so they are kept as they are.
set_dont_touch [get_cells -hierarchical {*clock_mux.u_select* *reset_select.u_select*
                                         *u_clock_out.u_buffer}]
