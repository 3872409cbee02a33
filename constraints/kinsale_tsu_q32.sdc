# ============================================================================
# kinsale_tsu_q32.sdc             Reference period of the 32-queue top
# ============================================================================

# Read ahead of kinsale_tsu.sdc. The derivative's workload runs the PLL at
# DIV 11 on the 100 MHz reference, which gives clk_core its 909 ps, so
# clk_ref keeps its own 10 ns.
set ::kinsale_ref_period 10000

# Layout's own hold-backs on the provide ready outputs and on the inputs
# into top registers (kinsale_tsu.sdc)
set ::kinsale_ready_margin 30
set ::kinsale_input_margin 20
