# ============================================================================
# lock_catch_loaded.tcl           Bad input: the catch's output far loaded
# ============================================================================

# The output inverter of the lock catch drives 60 fF more, as a long wire
# to a far synchronizer would, which slows the set path's last stage.
set_load 60 [get_nets -of_objects [get_pins u_clock_reset.u_lock_catch.u_output_inverter/Y]]
