# ============================================================================
# lock_catch_timing.tcl           Set path of the lock catch, as routed
# ============================================================================

# Run by the router on its own, through the flat design of the top. Prints
# the loads and the delays of the catch's set path with the layout's
# parasitics, at the corner that FLAT_CORNER names, for the shortest loss
# that the datasheet derives from them.
source scripts/flat_design.tcl

set catch u_clock_reset.u_lock_catch

# Loads of the set path
foreach pin {u_set_gate/Y u_flop/QN u_output_inverter/Y} {
  report_net -digits 2 [get_nets -of_objects [get_pins $catch.$pin]]
}

# Set gate to D, the path whose length the shortest loss follows
report_dcalc -from [get_pins $catch.u_set_gate/A] -to [get_pins $catch.u_set_gate/Y]
report_dcalc -from [get_pins $catch.u_flop/SETN] -to [get_pins $catch.u_flop/QN]
report_dcalc -from [get_pins $catch.u_output_inverter/A] -to [get_pins $catch.u_output_inverter/Y]
