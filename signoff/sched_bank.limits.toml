# sched_bank: one hardened bank partition of the Kinsale-TSU task scheduler
kind = "block"
kit = "asap7"
cells = 44000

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

# Outline at RTL freeze: the core at 52% utilization on the placement grid
[[goal]]
figure = "die_area_um2"
max = 10600
