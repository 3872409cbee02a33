# ============================================================================
# kinsale_tsu.toml                Sign-off of the top level
# ============================================================================

include = "signoff/kinsale_tsu.limits.toml"
design  = "design.json"

# The top holds eight banks and about 40,000 cells of its own, which takes
# the tools about three times their usual time.
patience = 3

# The bank's views and GDS come from its own layout, and its own whole run
# judged that GDS. These may point elsewhere with -D while the bank is
# rebuilt.
[vars]
bank_views  = "build/sched_bank/views"
bank_gds    = "build/sched_bank/sched_bank_final.gds"
bank_report = "build/signoff_bank/report.json"

[files]
synth = "build/kinsale_tsu/synth/kinsale_tsu.v"
def   = "build/kinsale_tsu/kinsale_tsu_final.def"
gds   = "build/kinsale_tsu/kinsale_tsu_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kinsale_tsu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kinsale_tsu.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name   = "sched_bank"
lef    = "$bank_views/sched_bank.lef"
gds    = "$bank_gds"
report = "$bank_report"
lib  = { slow = "$bank_views/sched_bank_ss.lib", typical = "$bank_views/sched_bank_tt.lib", fast = "$bank_views/sched_bank_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name  = "sram_1r1w_128x64"
lef   = "views/sram_1r1w_128x64.lef"
lib   = { slow = "views/sram_1r1w_128x64_ss.lib", typical = "views/sram_1r1w_128x64_tt.lib", fast = "views/sram_1r1w_128x64_ff.lib" }
model = ["views/sram_1r1w_128x64.v"]

[[macro]]
name  = "cluster_pll"
lef   = "views/cluster_pll.lef"
lib   = { slow = "views/cluster_pll_ss.lib", typical = "views/cluster_pll_tt.lib", fast = "views/cluster_pll_ff.lib" }
model = ["views/cluster_pll_ctrl.sv", "views/cluster_pll.v"]

# The event file macro's and the PLL's views are written by their
# generators, which make views-rebuilt runs again into the build folder.
[[rebuilt]]
committed = "views/sram_1r1w_128x64*"
built     = "build/views_rebuilt/sram_1r1w_128x64*"

[[rebuilt]]
committed = "views/cluster_pll*"
built     = "build/views_rebuilt/cluster_pll*"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# The grid is fed at its bumps alone: points every 3 um along each 16 um
# pad of the core array (30.24 um, VDD and VSS alternating) and the 4 um
# pads of the PLL's own pair, written by scripts/bump_points.py from the
# final DEF. Each bank draws the power of its own run on the workload
# (5.57 mW at TT in bank_20 on the workload at DIV 11, its queue macros at
# 2.0 mW each included), so that the drop does not hang on finding that
# run.
[power]
# Power is signed off with clk_core at the constraints' 909 ps, from the
# workload run with the PLL at DIV 11 on the 100 MHz reference.
workload = "+test=workload +pll_div=11 +period_ns=10"
macro_mw.sched_bank = 5.57
sources.VDD = [
  ["M9", 27.328, 24.240], ["M9", 27.328, 27.240], ["M9", 27.328, 30.240], ["M9", 27.328, 33.240],
  ["M9", 27.328, 36.240], ["M9", 92.128, 24.240], ["M9", 92.128, 27.240], ["M9", 92.128, 30.240],
  ["M9", 92.128, 33.240], ["M9", 92.128, 36.240], ["M9", 156.928, 24.240], ["M9", 156.928, 27.240],
  ["M9", 156.928, 30.240], ["M9", 156.928, 33.240], ["M9", 156.928, 36.240], ["M9", 221.728, 24.240],
  ["M9", 221.728, 27.240], ["M9", 221.728, 30.240], ["M9", 221.728, 33.240], ["M9", 221.728, 36.240],
  ["M9", 264.928, 24.240], ["M9", 264.928, 27.240], ["M9", 264.928, 30.240], ["M9", 264.928, 33.240],
  ["M9", 264.928, 36.240], ["M9", 70.528, 54.480], ["M9", 70.528, 57.480], ["M9", 70.528, 60.480],
  ["M9", 70.528, 63.480], ["M9", 70.528, 66.480], ["M9", 113.728, 54.480], ["M9", 113.728, 57.480],
  ["M9", 113.728, 60.480], ["M9", 113.728, 63.480], ["M9", 113.728, 66.480], ["M9", 178.528, 54.480],
  ["M9", 178.528, 57.480], ["M9", 178.528, 60.480], ["M9", 178.528, 63.480], ["M9", 178.528, 66.480],
  ["M9", 243.328, 54.480], ["M9", 243.328, 57.480], ["M9", 243.328, 60.480], ["M9", 243.328, 63.480],
  ["M9", 243.328, 66.480], ["M9", 27.328, 84.720], ["M9", 27.328, 87.720], ["M9", 27.328, 90.720],
  ["M9", 27.328, 93.720], ["M9", 27.328, 96.720], ["M9", 92.128, 84.720], ["M9", 92.128, 87.720],
  ["M9", 92.128, 90.720], ["M9", 92.128, 93.720], ["M9", 92.128, 96.720], ["M9", 156.928, 84.720],
  ["M9", 156.928, 87.720], ["M9", 156.928, 90.720], ["M9", 156.928, 93.720], ["M9", 156.928, 96.720],
  ["M9", 221.728, 84.720], ["M9", 221.728, 87.720], ["M9", 221.728, 90.720], ["M9", 221.728, 93.720],
  ["M9", 221.728, 96.720], ["M9", 264.928, 84.720], ["M9", 264.928, 87.720], ["M9", 264.928, 90.720],
  ["M9", 264.928, 93.720], ["M9", 264.928, 96.720], ["M9", 70.528, 114.960], ["M9", 70.528, 117.960],
  ["M9", 70.528, 120.960], ["M9", 70.528, 123.960], ["M9", 70.528, 126.960], ["M9", 113.728, 114.960],
  ["M9", 113.728, 117.960], ["M9", 113.728, 120.960], ["M9", 113.728, 123.960], ["M9", 113.728, 126.960],
  ["M9", 178.528, 114.960], ["M9", 178.528, 117.960], ["M9", 178.528, 120.960], ["M9", 178.528, 123.960],
  ["M9", 178.528, 126.960], ["M9", 243.328, 114.960], ["M9", 243.328, 117.960], ["M9", 243.328, 120.960],
  ["M9", 243.328, 123.960], ["M9", 243.328, 126.960], ["M9", 27.328, 145.200], ["M9", 27.328, 148.200],
  ["M9", 27.328, 151.200], ["M9", 27.328, 154.200], ["M9", 27.328, 157.200], ["M9", 92.128, 145.200],
  ["M9", 92.128, 148.200], ["M9", 92.128, 151.200], ["M9", 92.128, 154.200], ["M9", 92.128, 157.200],
  ["M9", 156.928, 145.200], ["M9", 156.928, 148.200], ["M9", 156.928, 151.200], ["M9", 156.928, 154.200],
  ["M9", 156.928, 157.200], ["M9", 221.728, 145.200], ["M9", 221.728, 148.200], ["M9", 221.728, 151.200],
  ["M9", 221.728, 154.200], ["M9", 221.728, 157.200], ["M9", 264.928, 145.200], ["M9", 264.928, 148.200],
  ["M9", 264.928, 151.200], ["M9", 264.928, 154.200], ["M9", 264.928, 157.200], ["M9", 70.528, 175.440],
  ["M9", 70.528, 178.440], ["M9", 70.528, 181.440], ["M9", 70.528, 184.440], ["M9", 70.528, 187.440],
  ["M9", 113.728, 175.440], ["M9", 113.728, 178.440], ["M9", 113.728, 181.440], ["M9", 113.728, 184.440],
  ["M9", 113.728, 187.440], ["M9", 178.528, 175.440], ["M9", 178.528, 178.440], ["M9", 178.528, 181.440],
  ["M9", 178.528, 184.440], ["M9", 178.528, 187.440], ["M9", 243.328, 175.440], ["M9", 243.328, 178.440],
  ["M9", 243.328, 181.440], ["M9", 243.328, 184.440], ["M9", 243.328, 187.440], ["M9", 27.328, 205.680],
  ["M9", 27.328, 208.680], ["M9", 27.328, 211.680], ["M9", 27.328, 214.680], ["M9", 27.328, 217.680],
  ["M9", 92.128, 205.680], ["M9", 92.128, 208.680], ["M9", 92.128, 211.680], ["M9", 92.128, 214.680],
  ["M9", 92.128, 217.680], ["M9", 221.728, 205.680], ["M9", 221.728, 208.680], ["M9", 221.728, 211.680],
  ["M9", 221.728, 214.680], ["M9", 221.728, 217.680], ["M9", 264.928, 205.680], ["M9", 264.928, 208.680],
  ["M9", 264.928, 211.680], ["M9", 264.928, 214.680], ["M9", 264.928, 217.680], ["M9", 70.528, 235.920],
  ["M9", 70.528, 238.920], ["M9", 70.528, 241.920], ["M9", 70.528, 244.920], ["M9", 70.528, 247.920],
  ["M9", 178.528, 235.920], ["M9", 178.528, 238.920], ["M9", 178.528, 241.920], ["M9", 178.528, 244.920],
  ["M9", 178.528, 247.920], ["M9", 243.328, 235.920], ["M9", 243.328, 238.920], ["M9", 243.328, 241.920],
  ["M9", 243.328, 244.920], ["M9", 243.328, 247.920], ["M9", 27.328, 266.160], ["M9", 27.328, 269.160],
  ["M9", 27.328, 272.160], ["M9", 27.328, 275.160], ["M9", 27.328, 278.160], ["M9", 92.128, 266.160],
  ["M9", 92.128, 269.160], ["M9", 92.128, 272.160], ["M9", 92.128, 275.160], ["M9", 92.128, 278.160],
  ["M9", 178.528, 266.160], ["M9", 178.528, 269.160], ["M9", 178.528, 272.160], ["M9", 178.528, 275.160],
  ["M9", 178.528, 278.160], ["M9", 221.728, 266.160], ["M9", 221.728, 269.160], ["M9", 221.728, 272.160],
  ["M9", 221.728, 275.160], ["M9", 221.728, 278.160], ["M9", 264.928, 266.160], ["M9", 264.928, 269.160],
  ["M9", 264.928, 272.160], ["M9", 264.928, 275.160], ["M9", 264.928, 278.160], ["M9", 70.528, 296.400],
  ["M9", 70.528, 299.400], ["M9", 70.528, 302.400], ["M9", 70.528, 305.400], ["M9", 70.528, 308.400],
  ["M9", 113.728, 296.400], ["M9", 113.728, 299.400], ["M9", 113.728, 302.400], ["M9", 113.728, 305.400],
  ["M9", 113.728, 308.400], ["M9", 178.528, 296.400], ["M9", 178.528, 299.400], ["M9", 178.528, 302.400],
  ["M9", 178.528, 305.400], ["M9", 178.528, 308.400], ["M9", 243.328, 296.400], ["M9", 243.328, 299.400],
  ["M9", 243.328, 302.400], ["M9", 243.328, 305.400], ["M9", 243.328, 308.400], ["M9", 27.328, 326.640],
  ["M9", 27.328, 329.640], ["M9", 27.328, 332.640], ["M9", 27.328, 335.640], ["M9", 27.328, 338.640],
  ["M9", 92.128, 326.640], ["M9", 92.128, 329.640], ["M9", 92.128, 332.640], ["M9", 92.128, 335.640],
  ["M9", 92.128, 338.640], ["M9", 156.928, 326.640], ["M9", 156.928, 329.640], ["M9", 156.928, 332.640],
  ["M9", 156.928, 335.640], ["M9", 156.928, 338.640], ["M9", 221.728, 326.640], ["M9", 221.728, 329.640],
  ["M9", 221.728, 332.640], ["M9", 221.728, 335.640], ["M9", 221.728, 338.640], ["M9", 264.928, 326.640],
  ["M9", 264.928, 329.640], ["M9", 264.928, 332.640], ["M9", 264.928, 335.640], ["M9", 264.928, 338.640],
  ["M9", 70.528, 356.880], ["M9", 70.528, 359.880], ["M9", 70.528, 362.880], ["M9", 70.528, 365.880],
  ["M9", 70.528, 368.880], ["M9", 113.728, 356.880], ["M9", 113.728, 359.880], ["M9", 113.728, 362.880],
  ["M9", 113.728, 365.880], ["M9", 113.728, 368.880], ["M9", 178.528, 356.880], ["M9", 178.528, 359.880],
  ["M9", 178.528, 362.880], ["M9", 178.528, 365.880], ["M9", 178.528, 368.880], ["M9", 243.328, 356.880],
  ["M9", 243.328, 359.880], ["M9", 243.328, 362.880], ["M9", 243.328, 365.880], ["M9", 243.328, 368.880],
  ["M9", 27.328, 387.120], ["M9", 27.328, 390.120], ["M9", 27.328, 393.120], ["M9", 27.328, 396.120],
  ["M9", 27.328, 399.120], ["M9", 92.128, 387.120], ["M9", 92.128, 390.120], ["M9", 92.128, 393.120],
  ["M9", 92.128, 396.120], ["M9", 92.128, 399.120], ["M9", 156.928, 387.120], ["M9", 156.928, 390.120],
  ["M9", 156.928, 393.120], ["M9", 156.928, 396.120], ["M9", 156.928, 399.120], ["M9", 221.728, 387.120],
  ["M9", 221.728, 390.120], ["M9", 221.728, 393.120], ["M9", 221.728, 396.120], ["M9", 221.728, 399.120],
  ["M9", 264.928, 387.120], ["M9", 264.928, 390.120], ["M9", 264.928, 393.120], ["M9", 264.928, 396.120],
  ["M9", 264.928, 399.120], ["M9", 70.528, 417.360], ["M9", 70.528, 420.360], ["M9", 70.528, 423.360],
  ["M9", 70.528, 426.360], ["M9", 70.528, 429.360], ["M9", 113.728, 417.360], ["M9", 113.728, 420.360],
  ["M9", 113.728, 423.360], ["M9", 113.728, 426.360], ["M9", 113.728, 429.360], ["M9", 178.528, 417.360],
  ["M9", 178.528, 420.360], ["M9", 178.528, 423.360], ["M9", 178.528, 426.360], ["M9", 178.528, 429.360],
  ["M9", 243.328, 417.360], ["M9", 243.328, 420.360], ["M9", 243.328, 423.360], ["M9", 243.328, 426.360],
  ["M9", 243.328, 429.360],
]
sources.VSS = [
  ["M9", 59.728, 24.240], ["M9", 59.728, 27.240], ["M9", 59.728, 30.240], ["M9", 59.728, 33.240],
  ["M9", 59.728, 36.240], ["M9", 124.528, 24.240], ["M9", 124.528, 27.240], ["M9", 124.528, 30.240],
  ["M9", 124.528, 33.240], ["M9", 124.528, 36.240], ["M9", 189.328, 24.240], ["M9", 189.328, 27.240],
  ["M9", 189.328, 30.240], ["M9", 189.328, 33.240], ["M9", 189.328, 36.240], ["M9", 232.528, 24.240],
  ["M9", 232.528, 27.240], ["M9", 232.528, 30.240], ["M9", 232.528, 33.240], ["M9", 232.528, 36.240],
  ["M9", 38.128, 54.480], ["M9", 38.128, 57.480], ["M9", 38.128, 60.480], ["M9", 38.128, 63.480],
  ["M9", 38.128, 66.480], ["M9", 81.328, 54.480], ["M9", 81.328, 57.480], ["M9", 81.328, 60.480],
  ["M9", 81.328, 63.480], ["M9", 81.328, 66.480], ["M9", 146.128, 54.480], ["M9", 146.128, 57.480],
  ["M9", 146.128, 60.480], ["M9", 146.128, 63.480], ["M9", 146.128, 66.480], ["M9", 210.928, 54.480],
  ["M9", 210.928, 57.480], ["M9", 210.928, 60.480], ["M9", 210.928, 63.480], ["M9", 210.928, 66.480],
  ["M9", 275.728, 54.480], ["M9", 275.728, 57.480], ["M9", 275.728, 60.480], ["M9", 275.728, 63.480],
  ["M9", 275.728, 66.480], ["M9", 59.728, 84.720], ["M9", 59.728, 87.720], ["M9", 59.728, 90.720],
  ["M9", 59.728, 93.720], ["M9", 59.728, 96.720], ["M9", 124.528, 84.720], ["M9", 124.528, 87.720],
  ["M9", 124.528, 90.720], ["M9", 124.528, 93.720], ["M9", 124.528, 96.720], ["M9", 189.328, 84.720],
  ["M9", 189.328, 87.720], ["M9", 189.328, 90.720], ["M9", 189.328, 93.720], ["M9", 189.328, 96.720],
  ["M9", 232.528, 84.720], ["M9", 232.528, 87.720], ["M9", 232.528, 90.720], ["M9", 232.528, 93.720],
  ["M9", 232.528, 96.720], ["M9", 38.128, 114.960], ["M9", 38.128, 117.960], ["M9", 38.128, 120.960],
  ["M9", 38.128, 123.960], ["M9", 38.128, 126.960], ["M9", 81.328, 114.960], ["M9", 81.328, 117.960],
  ["M9", 81.328, 120.960], ["M9", 81.328, 123.960], ["M9", 81.328, 126.960], ["M9", 146.128, 114.960],
  ["M9", 146.128, 117.960], ["M9", 146.128, 120.960], ["M9", 146.128, 123.960], ["M9", 146.128, 126.960],
  ["M9", 210.928, 114.960], ["M9", 210.928, 117.960], ["M9", 210.928, 120.960], ["M9", 210.928, 123.960],
  ["M9", 210.928, 126.960], ["M9", 275.728, 114.960], ["M9", 275.728, 117.960], ["M9", 275.728, 120.960],
  ["M9", 275.728, 123.960], ["M9", 275.728, 126.960], ["M9", 59.728, 145.200], ["M9", 59.728, 148.200],
  ["M9", 59.728, 151.200], ["M9", 59.728, 154.200], ["M9", 59.728, 157.200], ["M9", 124.528, 145.200],
  ["M9", 124.528, 148.200], ["M9", 124.528, 151.200], ["M9", 124.528, 154.200], ["M9", 124.528, 157.200],
  ["M9", 189.328, 145.200], ["M9", 189.328, 148.200], ["M9", 189.328, 151.200], ["M9", 189.328, 154.200],
  ["M9", 189.328, 157.200], ["M9", 232.528, 145.200], ["M9", 232.528, 148.200], ["M9", 232.528, 151.200],
  ["M9", 232.528, 154.200], ["M9", 232.528, 157.200], ["M9", 38.128, 175.440], ["M9", 38.128, 178.440],
  ["M9", 38.128, 181.440], ["M9", 38.128, 184.440], ["M9", 38.128, 187.440], ["M9", 81.328, 175.440],
  ["M9", 81.328, 178.440], ["M9", 81.328, 181.440], ["M9", 81.328, 184.440], ["M9", 81.328, 187.440],
  ["M9", 146.128, 175.440], ["M9", 146.128, 178.440], ["M9", 146.128, 181.440], ["M9", 146.128, 184.440],
  ["M9", 146.128, 187.440], ["M9", 210.928, 175.440], ["M9", 210.928, 178.440], ["M9", 210.928, 181.440],
  ["M9", 210.928, 184.440], ["M9", 210.928, 187.440], ["M9", 275.728, 175.440], ["M9", 275.728, 178.440],
  ["M9", 275.728, 181.440], ["M9", 275.728, 184.440], ["M9", 275.728, 187.440], ["M9", 59.728, 205.680],
  ["M9", 59.728, 208.680], ["M9", 59.728, 211.680], ["M9", 59.728, 214.680], ["M9", 59.728, 217.680],
  ["M9", 189.328, 205.680], ["M9", 189.328, 208.680], ["M9", 189.328, 211.680], ["M9", 189.328, 214.680],
  ["M9", 189.328, 217.680], ["M9", 232.528, 205.680], ["M9", 232.528, 208.680], ["M9", 232.528, 211.680],
  ["M9", 232.528, 214.680], ["M9", 232.528, 217.680], ["M9", 38.128, 235.920], ["M9", 38.128, 238.920],
  ["M9", 38.128, 241.920], ["M9", 38.128, 244.920], ["M9", 38.128, 247.920], ["M9", 81.328, 235.920],
  ["M9", 81.328, 238.920], ["M9", 81.328, 241.920], ["M9", 81.328, 244.920], ["M9", 81.328, 247.920],
  ["M9", 210.928, 235.920], ["M9", 210.928, 238.920], ["M9", 210.928, 241.920], ["M9", 210.928, 244.920],
  ["M9", 210.928, 247.920], ["M9", 275.728, 235.920], ["M9", 275.728, 238.920], ["M9", 275.728, 241.920],
  ["M9", 275.728, 244.920], ["M9", 275.728, 247.920], ["M9", 59.728, 266.160], ["M9", 59.728, 269.160],
  ["M9", 59.728, 272.160], ["M9", 59.728, 275.160], ["M9", 59.728, 278.160], ["M9", 124.528, 266.160],
  ["M9", 124.528, 269.160], ["M9", 124.528, 272.160], ["M9", 124.528, 275.160], ["M9", 124.528, 278.160],
  ["M9", 189.328, 266.160], ["M9", 189.328, 269.160], ["M9", 189.328, 272.160], ["M9", 189.328, 275.160],
  ["M9", 189.328, 278.160], ["M9", 232.528, 266.160], ["M9", 232.528, 269.160], ["M9", 232.528, 272.160],
  ["M9", 232.528, 275.160], ["M9", 232.528, 278.160], ["M9", 38.128, 296.400], ["M9", 38.128, 299.400],
  ["M9", 38.128, 302.400], ["M9", 38.128, 305.400], ["M9", 38.128, 308.400], ["M9", 81.328, 296.400],
  ["M9", 81.328, 299.400], ["M9", 81.328, 302.400], ["M9", 81.328, 305.400], ["M9", 81.328, 308.400],
  ["M9", 146.128, 296.400], ["M9", 146.128, 299.400], ["M9", 146.128, 302.400], ["M9", 146.128, 305.400],
  ["M9", 146.128, 308.400], ["M9", 210.928, 296.400], ["M9", 210.928, 299.400], ["M9", 210.928, 302.400],
  ["M9", 210.928, 305.400], ["M9", 210.928, 308.400], ["M9", 275.728, 296.400], ["M9", 275.728, 299.400],
  ["M9", 275.728, 302.400], ["M9", 275.728, 305.400], ["M9", 275.728, 308.400], ["M9", 59.728, 326.640],
  ["M9", 59.728, 329.640], ["M9", 59.728, 332.640], ["M9", 59.728, 335.640], ["M9", 59.728, 338.640],
  ["M9", 124.528, 326.640], ["M9", 124.528, 329.640], ["M9", 124.528, 332.640], ["M9", 124.528, 335.640],
  ["M9", 124.528, 338.640], ["M9", 189.328, 326.640], ["M9", 189.328, 329.640], ["M9", 189.328, 332.640],
  ["M9", 189.328, 335.640], ["M9", 189.328, 338.640], ["M9", 232.528, 326.640], ["M9", 232.528, 329.640],
  ["M9", 232.528, 332.640], ["M9", 232.528, 335.640], ["M9", 232.528, 338.640], ["M9", 38.128, 356.880],
  ["M9", 38.128, 359.880], ["M9", 38.128, 362.880], ["M9", 38.128, 365.880], ["M9", 38.128, 368.880],
  ["M9", 81.328, 356.880], ["M9", 81.328, 359.880], ["M9", 81.328, 362.880], ["M9", 81.328, 365.880],
  ["M9", 81.328, 368.880], ["M9", 146.128, 356.880], ["M9", 146.128, 359.880], ["M9", 146.128, 362.880],
  ["M9", 146.128, 365.880], ["M9", 146.128, 368.880], ["M9", 210.928, 356.880], ["M9", 210.928, 359.880],
  ["M9", 210.928, 362.880], ["M9", 210.928, 365.880], ["M9", 210.928, 368.880], ["M9", 275.728, 356.880],
  ["M9", 275.728, 359.880], ["M9", 275.728, 362.880], ["M9", 275.728, 365.880], ["M9", 275.728, 368.880],
  ["M9", 59.728, 387.120], ["M9", 59.728, 390.120], ["M9", 59.728, 393.120], ["M9", 59.728, 396.120],
  ["M9", 59.728, 399.120], ["M9", 124.528, 387.120], ["M9", 124.528, 390.120], ["M9", 124.528, 393.120],
  ["M9", 124.528, 396.120], ["M9", 124.528, 399.120], ["M9", 189.328, 387.120], ["M9", 189.328, 390.120],
  ["M9", 189.328, 393.120], ["M9", 189.328, 396.120], ["M9", 189.328, 399.120], ["M9", 232.528, 387.120],
  ["M9", 232.528, 390.120], ["M9", 232.528, 393.120], ["M9", 232.528, 396.120], ["M9", 232.528, 399.120],
]
sources.VDDPLL = [
  ["M9", 145.568, 228.360],
]
sources.VSSPLL = [
  ["M9", 138.368, 233.160],
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# rst_n is sampled as data by the reference reset synchronizer alone in
# func, and the core follows that synchronizer's output through its own.
# In shift, test_mode holds those synchronizers cleared and rst_n reaches
# the registers directly.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_ref_reset_sync.stage1*"]
modes  = ["func"]
reason = "asynchronous reset pin, asserted and released through the reference reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_ref_reset_sync.stage2*"]
to     = ["u_clock_reset.u_release_sync.stage1*"]
reason = "reference reset state, synchronized on clk_core by the release synchronizer, which holds the core while it is low"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held inactive while shifting"

# LOCK is asynchronous to both domains. On its way to the core's lock
# synchronizer it is gated with the lock catch, a reference-domain flop that
# a loss of lock sets asynchronously while ENABLE is 1. The catch takes
# LOCK on its set pin, which no synchronizer scheme describes, so that
# crossing is listed on its reason.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_pll.u_cluster_pll/LOCK"]
to       = ["u_clock_reset.u_lock_sync.stage1*", "u_reg_port.u_lock_sync.stage1*"]
gated_by = ["u_clock_reset.u_lock_catch.u_flop"]
reason   = "PLL lock output, synchronized on clk_core and on the reference root, and gated with the lock catch into the core's synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_pll.u_cluster_pll/LOCK"]
to     = ["u_clock_reset.u_lock_catch.u_flop"]
reason = "the lock catch is set asynchronously through one gate while LOCK is low and the arm is high, and cleared asynchronously by the arm; its output passes a two-stage synchronizer on the reference root (u_catch_sync) and the core's lock synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_reset.u_lock_catch.u_flop"]
to       = ["u_clock_reset.u_lock_sync.stage1*"]
gated_by = ["u_pll.u_cluster_pll/LOCK"]
reason   = "lock catch of the reference domain, gated with LOCK into the core's lock synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.enable_q*"]
reason = "ENABLE register of the reference domain, synchronized on clk_core"

# The core's hold flag after a loss of lock reaches the reference domain
# for LOCK_LOST in STATUS.
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.lock_lost*"]
reason = "loss-of-lock hold flag of the core domain, synchronized on the reference root for LOCK_LOST"

# The functional constraints leave setup from scan_in untimed, which makes
# it an asynchronous input here. In func scan_en is 0 and every scan flop
# takes its D input, so no scan input reaches a register's state.
[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan data input, ignored in func where scan_en holds every scan flop on D (make scan-enable-check proves the enables)"

# Core run state to the reference domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.core_reset_q*", "u_clock_reset.link_open_q*"]
reason = "core reset and running state, synchronized on the reference root for STATUS"

# Register handshake: a four-phase request and acknowledge, each through a
# synchronizer, with the index, write flag and read data held around them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_request_q*"]
reason = "register request to the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.acknowledge_q*"]
reason = "register acknowledge to the reference domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_write_q*", "u_reg_port.core_index_q*"]
reason = "held from before the request rises until after the acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data_q*"]
reason = "held from before the acknowledge rises until the next request"

# Static configuration. PLL_DIV drives only the PLL's DIV pins, which are
# no register.
[[crossing]]
scheme = "static"
from   = ["u_reg_port.range_q*"]
reason = "RANGE registers ignore writes while ENABLE is 1, so they change only while the core domain is held in reset"


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["decl_data[156]", "decl_data[157]", "decl_data[158]", "decl_data[159]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "declaration bits 159:156 are reserved and ignored, and no register has a field above bit 23"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement through the banks' own chains, whose inputs the RTL ties low"
