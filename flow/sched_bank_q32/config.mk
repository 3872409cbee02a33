# ============================================================================
# config.mk                       Bank layout settings, 32 queues
# ============================================================================

# The derivative bank takes every setting of the released bank but its
# name and outline, and builds in a folder of its own.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../sched_bank/config.mk

export WORK_HOME = $(PROJECT_ROOT)/build/sched_bank_q32

# The netlist's module, the database and the GDS carry the level's name.
# The results stay under the released nickname.
export DESIGN_NAME         = sched_bank_q32
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sched_bank_q32.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height stays at 103.68 um and the core grows west in whole steps of
# 1.728 um (sites and M5 and M7 tracks). The macros keep their distance
# from the east edge, so the added width falls between them and the cluster
# link on the west edge, where the heads sit.
export DIE_AREA  = 0 0 120.96 103.68
export CORE_AREA = 1.728 2.16 119.232 101.52
