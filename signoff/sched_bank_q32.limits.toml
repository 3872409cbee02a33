# sched_bank_q32: one hardened bank partition with 32 queues
kind = "block"
kit = "asap7"
cells = 52000                              # twice the bank's own estimate of about 26,000 at 32 queues

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 2.0

# Outline of the 32-queue bank: the released height, widened to 52% utilization
[[goal]]
figure = "die_area_um2"
max = 12600
