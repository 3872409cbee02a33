# ============================================================================
# sched_bank.toml                 Sign-off of the bank partition
# ============================================================================

include = "signoff/sched_bank.limits.toml"
design  = "designs/sched_bank.json"

[files]
synth = "build/sched_bank/synth/sched_bank.v"
def   = "build/sched_bank/sched_bank_final.def"
gds   = "build/sched_bank/sched_bank_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_bank.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside delays against the mean clock arrival at the bank's registers, in
# both modes. The derivation stands in the bank's constraints.

# Cluster link: 400 ps outside the block, and 50 ps for the top's port
# buffer and wire from the bank's west edge to the block's side edge.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "disp_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Spine: the top's spine register and up to about 300 um of repeated M7.
[[timing.port]]
name      = "append_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "bcast_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "core_reset"
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "link_open"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "dequeue_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# The top feeds the bank only where its M7 straps, every 10.8 um with VSS
# half a pitch after VDD, cross the bank's M6 supply pins. The points are
# those crossings for the phase of bank 0 in the top's floorplan, written
# by scripts/supply_points.py from the bank's abstract (pitch 10.8, offset
# 5.888).
[power]
# Power is signed off with clk_core at the constraints' 909 ps, from the
# workload run with the PLL at DIV 11 on the 100 MHz reference.
workload = "+test=workload +pll_div=11 +period_ns=10"
sources.VDD = [
  ["M6", 5.888, 3.057], ["M6", 16.688, 3.057], ["M6", 27.488, 3.057], ["M6", 38.288, 3.057], ["M6", 49.088, 3.057], ["M6", 59.888, 3.057], ["M6", 70.688, 3.057], ["M6", 81.488, 3.057], ["M6", 92.288, 3.057],
  ["M6", 5.888, 8.457], ["M6", 16.688, 8.457], ["M6", 27.488, 8.457], ["M6", 38.288, 8.457], ["M6", 49.088, 8.457], ["M6", 59.888, 8.457], ["M6", 70.688, 8.457], ["M6", 81.488, 8.457], ["M6", 92.288, 8.457],
  ["M6", 5.888, 13.857], ["M6", 16.688, 13.857], ["M6", 27.488, 13.857], ["M6", 38.288, 13.857], ["M6", 49.088, 13.857], ["M6", 59.888, 13.857], ["M6", 70.688, 13.857], ["M6", 81.488, 13.857], ["M6", 92.288, 13.857],
  ["M6", 5.888, 19.257], ["M6", 16.688, 19.257], ["M6", 27.488, 19.257], ["M6", 38.288, 19.257], ["M6", 49.088, 19.257], ["M6", 59.888, 19.257], ["M6", 70.688, 19.257], ["M6", 81.488, 19.257], ["M6", 92.288, 19.257],
  ["M6", 5.888, 24.657], ["M6", 16.688, 24.657], ["M6", 27.488, 24.657], ["M6", 38.288, 24.657], ["M6", 49.088, 24.657], ["M6", 59.888, 24.657], ["M6", 70.688, 24.657], ["M6", 81.488, 24.657], ["M6", 92.288, 24.657],
  ["M6", 5.888, 30.057], ["M6", 16.688, 30.057], ["M6", 27.488, 30.057], ["M6", 38.288, 30.057], ["M6", 49.088, 30.057], ["M6", 59.888, 30.057], ["M6", 70.688, 30.057], ["M6", 81.488, 30.057], ["M6", 92.288, 30.057],
  ["M6", 5.888, 35.457], ["M6", 16.688, 35.457], ["M6", 27.488, 35.457], ["M6", 38.288, 35.457], ["M6", 49.088, 35.457], ["M6", 59.888, 35.457], ["M6", 70.688, 35.457], ["M6", 81.488, 35.457], ["M6", 92.288, 35.457],
  ["M6", 5.888, 40.857], ["M6", 16.688, 40.857], ["M6", 27.488, 40.857], ["M6", 38.288, 40.857], ["M6", 49.088, 40.857], ["M6", 59.888, 40.857], ["M6", 70.688, 40.857], ["M6", 81.488, 40.857], ["M6", 92.288, 40.857],
  ["M6", 5.888, 46.257], ["M6", 16.688, 46.257], ["M6", 27.488, 46.257], ["M6", 38.288, 46.257], ["M6", 49.088, 46.257], ["M6", 59.888, 46.257], ["M6", 70.688, 46.257], ["M6", 81.488, 46.257], ["M6", 92.288, 46.257],
  ["M6", 5.888, 51.657], ["M6", 16.688, 51.657], ["M6", 27.488, 51.657], ["M6", 38.288, 51.657], ["M6", 49.088, 51.657], ["M6", 59.888, 51.657], ["M6", 70.688, 51.657], ["M6", 81.488, 51.657], ["M6", 92.288, 51.657],
  ["M6", 5.888, 57.057], ["M6", 16.688, 57.057], ["M6", 27.488, 57.057], ["M6", 38.288, 57.057], ["M6", 49.088, 57.057], ["M6", 59.888, 57.057], ["M6", 70.688, 57.057], ["M6", 81.488, 57.057], ["M6", 92.288, 57.057],
  ["M6", 5.888, 62.457], ["M6", 16.688, 62.457], ["M6", 27.488, 62.457], ["M6", 38.288, 62.457], ["M6", 49.088, 62.457], ["M6", 59.888, 62.457], ["M6", 70.688, 62.457], ["M6", 81.488, 62.457], ["M6", 92.288, 62.457],
  ["M6", 5.888, 67.857], ["M6", 16.688, 67.857], ["M6", 27.488, 67.857], ["M6", 38.288, 67.857], ["M6", 49.088, 67.857], ["M6", 59.888, 67.857], ["M6", 70.688, 67.857], ["M6", 81.488, 67.857], ["M6", 92.288, 67.857],
  ["M6", 5.888, 73.257], ["M6", 16.688, 73.257], ["M6", 27.488, 73.257], ["M6", 38.288, 73.257], ["M6", 49.088, 73.257], ["M6", 59.888, 73.257], ["M6", 70.688, 73.257], ["M6", 81.488, 73.257], ["M6", 92.288, 73.257],
  ["M6", 5.888, 78.657], ["M6", 16.688, 78.657], ["M6", 27.488, 78.657], ["M6", 38.288, 78.657], ["M6", 49.088, 78.657], ["M6", 59.888, 78.657], ["M6", 70.688, 78.657], ["M6", 81.488, 78.657], ["M6", 92.288, 78.657],
  ["M6", 5.888, 84.057], ["M6", 16.688, 84.057], ["M6", 27.488, 84.057], ["M6", 38.288, 84.057], ["M6", 49.088, 84.057], ["M6", 59.888, 84.057], ["M6", 70.688, 84.057], ["M6", 81.488, 84.057], ["M6", 92.288, 84.057],
  ["M6", 5.888, 89.457], ["M6", 16.688, 89.457], ["M6", 27.488, 89.457], ["M6", 38.288, 89.457], ["M6", 49.088, 89.457], ["M6", 59.888, 89.457], ["M6", 70.688, 89.457], ["M6", 81.488, 89.457], ["M6", 92.288, 89.457],
  ["M6", 5.888, 94.857], ["M6", 16.688, 94.857], ["M6", 27.488, 94.857], ["M6", 38.288, 94.857], ["M6", 49.088, 94.857], ["M6", 59.888, 94.857], ["M6", 70.688, 94.857], ["M6", 81.488, 94.857], ["M6", 92.288, 94.857],
  ["M6", 5.888, 100.257], ["M6", 16.688, 100.257], ["M6", 27.488, 100.257], ["M6", 38.288, 100.257], ["M6", 49.088, 100.257], ["M6", 59.888, 100.257], ["M6", 70.688, 100.257], ["M6", 81.488, 100.257], ["M6", 92.288, 100.257],
]
sources.VSS = [
  ["M6", 11.288, 2.673], ["M6", 22.088, 2.673], ["M6", 32.888, 2.673], ["M6", 43.688, 2.673], ["M6", 54.488, 2.673], ["M6", 65.288, 2.673], ["M6", 76.088, 2.673], ["M6", 86.888, 2.673], ["M6", 97.688, 2.673],
  ["M6", 11.288, 8.073], ["M6", 22.088, 8.073], ["M6", 32.888, 8.073], ["M6", 43.688, 8.073], ["M6", 54.488, 8.073], ["M6", 65.288, 8.073], ["M6", 76.088, 8.073], ["M6", 86.888, 8.073], ["M6", 97.688, 8.073],
  ["M6", 11.288, 13.473], ["M6", 22.088, 13.473], ["M6", 32.888, 13.473], ["M6", 43.688, 13.473], ["M6", 54.488, 13.473], ["M6", 65.288, 13.473], ["M6", 76.088, 13.473], ["M6", 86.888, 13.473], ["M6", 97.688, 13.473],
  ["M6", 11.288, 18.873], ["M6", 22.088, 18.873], ["M6", 32.888, 18.873], ["M6", 43.688, 18.873], ["M6", 54.488, 18.873], ["M6", 65.288, 18.873], ["M6", 76.088, 18.873], ["M6", 86.888, 18.873], ["M6", 97.688, 18.873],
  ["M6", 11.288, 24.273], ["M6", 22.088, 24.273], ["M6", 32.888, 24.273], ["M6", 43.688, 24.273], ["M6", 54.488, 24.273], ["M6", 65.288, 24.273], ["M6", 76.088, 24.273], ["M6", 86.888, 24.273], ["M6", 97.688, 24.273],
  ["M6", 11.288, 29.673], ["M6", 22.088, 29.673], ["M6", 32.888, 29.673], ["M6", 43.688, 29.673], ["M6", 54.488, 29.673], ["M6", 65.288, 29.673], ["M6", 76.088, 29.673], ["M6", 86.888, 29.673], ["M6", 97.688, 29.673],
  ["M6", 11.288, 35.073], ["M6", 22.088, 35.073], ["M6", 32.888, 35.073], ["M6", 43.688, 35.073], ["M6", 54.488, 35.073], ["M6", 65.288, 35.073], ["M6", 76.088, 35.073], ["M6", 86.888, 35.073], ["M6", 97.688, 35.073],
  ["M6", 11.288, 40.473], ["M6", 22.088, 40.473], ["M6", 32.888, 40.473], ["M6", 43.688, 40.473], ["M6", 54.488, 40.473], ["M6", 65.288, 40.473], ["M6", 76.088, 40.473], ["M6", 86.888, 40.473], ["M6", 97.688, 40.473],
  ["M6", 11.288, 45.873], ["M6", 22.088, 45.873], ["M6", 32.888, 45.873], ["M6", 43.688, 45.873], ["M6", 54.488, 45.873], ["M6", 65.288, 45.873], ["M6", 76.088, 45.873], ["M6", 86.888, 45.873], ["M6", 97.688, 45.873],
  ["M6", 11.288, 51.273], ["M6", 22.088, 51.273], ["M6", 32.888, 51.273], ["M6", 43.688, 51.273], ["M6", 54.488, 51.273], ["M6", 65.288, 51.273], ["M6", 76.088, 51.273], ["M6", 86.888, 51.273], ["M6", 97.688, 51.273],
  ["M6", 11.288, 56.673], ["M6", 22.088, 56.673], ["M6", 32.888, 56.673], ["M6", 43.688, 56.673], ["M6", 54.488, 56.673], ["M6", 65.288, 56.673], ["M6", 76.088, 56.673], ["M6", 86.888, 56.673], ["M6", 97.688, 56.673],
  ["M6", 11.288, 62.073], ["M6", 22.088, 62.073], ["M6", 32.888, 62.073], ["M6", 43.688, 62.073], ["M6", 54.488, 62.073], ["M6", 65.288, 62.073], ["M6", 76.088, 62.073], ["M6", 86.888, 62.073], ["M6", 97.688, 62.073],
  ["M6", 11.288, 67.473], ["M6", 22.088, 67.473], ["M6", 32.888, 67.473], ["M6", 43.688, 67.473], ["M6", 54.488, 67.473], ["M6", 65.288, 67.473], ["M6", 76.088, 67.473], ["M6", 86.888, 67.473], ["M6", 97.688, 67.473],
  ["M6", 11.288, 72.873], ["M6", 22.088, 72.873], ["M6", 32.888, 72.873], ["M6", 43.688, 72.873], ["M6", 54.488, 72.873], ["M6", 65.288, 72.873], ["M6", 76.088, 72.873], ["M6", 86.888, 72.873], ["M6", 97.688, 72.873],
  ["M6", 11.288, 78.273], ["M6", 22.088, 78.273], ["M6", 32.888, 78.273], ["M6", 43.688, 78.273], ["M6", 54.488, 78.273], ["M6", 65.288, 78.273], ["M6", 76.088, 78.273], ["M6", 86.888, 78.273], ["M6", 97.688, 78.273],
  ["M6", 11.288, 83.673], ["M6", 22.088, 83.673], ["M6", 32.888, 83.673], ["M6", 43.688, 83.673], ["M6", 54.488, 83.673], ["M6", 65.288, 83.673], ["M6", 76.088, 83.673], ["M6", 86.888, 83.673], ["M6", 97.688, 83.673],
  ["M6", 11.288, 89.073], ["M6", 22.088, 89.073], ["M6", 32.888, 89.073], ["M6", 43.688, 89.073], ["M6", 54.488, 89.073], ["M6", 65.288, 89.073], ["M6", 76.088, 89.073], ["M6", 86.888, 89.073], ["M6", 97.688, 89.073],
  ["M6", 11.288, 94.473], ["M6", 22.088, 94.473], ["M6", 32.888, 94.473], ["M6", 43.688, 94.473], ["M6", 54.488, 94.473], ["M6", 65.288, 94.473], ["M6", 76.088, 94.473], ["M6", 86.888, 94.473], ["M6", 97.688, 94.473],
  ["M6", 11.288, 99.873], ["M6", 22.088, 99.873], ["M6", 32.888, 99.873], ["M6", 43.688, 99.873], ["M6", 54.488, 99.873], ["M6", 65.288, 99.873], ["M6", 76.088, 99.873], ["M6", 86.888, 99.873], ["M6", 97.688, 99.873],
]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement"
