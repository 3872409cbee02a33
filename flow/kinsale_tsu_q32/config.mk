# ============================================================================
# config.mk                       Top-level layout settings, 32 queues
# ============================================================================

# The derivative top takes every setting of the released top but its
# names, outline and constraints, and builds in a folder of its own.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../kinsale_tsu/config.mk

export WORK_HOME = $(PROJECT_ROOT)/build/kinsale_tsu_q32

# The netlist's module, the database and the GDS carry the level's name,
# and so do the banks. The results stay under the released nickname.
export DESIGN_NAME         = kinsale_tsu_q32
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/kinsale_tsu_q32.v
export BANK_NAME           = sched_bank_q32

# clk_ref at its own 10 ns ahead of the common constraints, joined by make
export SDC_FILE  = $(WORK_HOME)/kinsale_tsu_q32.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The banks grow west by 20.736 um (12 x 1.728) and keep their height, so
# the block grows by twice that in width alone. The spine, the PLL's place
# in it, the channels and the height stay as released. Sizes in um:
#   bank, from its abstract (32 queues, spares)      120.96 x 103.68
#   width   2 x (1.728 + 6.912 + 120.96) + 70.848    330.048
#   height  4 x 103.68 + 3 x 8.64 + 2 x 2.16         444.96
export DIE_AREA  = 0 0 330.048 444.96
export CORE_AREA = 1.728 2.16 328.32 442.8


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's leaves aim 20 ps before the banks' estimated register latency:
# the routed top arrived 16 ps after the estimate and the far banks 18 ps
# before the near ones (run top_q32c).
export TOP_BALANCE_OFFSET = -20

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

# The derivative's layout of release 2.3 was repaired with the router's
# default hold padding, which it keeps until it is laid out again.
export ECO_HOLD_PAD = 1
