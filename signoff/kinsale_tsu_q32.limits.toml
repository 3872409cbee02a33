# kinsale_tsu_q32: the Kinsale-TSU task scheduler with 32 queues per bank, top level with eight hardened banks
kind = "block"
kit = "asap7"
cells = 60000                              # twice the top's own estimate of about 30,000 at 32 queues

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func", "shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "prov*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "decl_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[power]
macro_mw.sram_1r1w_128x64 = 1.5
macro_mw.cluster_pll = 2.1                 # 3 mA at 0.7 V

[[goal]]
figure = "bench_cycles_per_task"
max = 8.0

[[goal]]
figure = "bench_provide_dispatch_cycles"
max = 10

# Outline of the 32-queue block: the released spine and height, eight wider banks
[[goal]]
figure = "die_area_um2"
max = 147000
