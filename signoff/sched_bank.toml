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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement"
