# ============================================================================
# Makefile                        Kinsale-TSU build, checks and hand-off
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := all

# The constraints take their mode from SIGNOFF_MODE, which sign-off and the
# flow's own timing sessions set for themselves. A value left in the shell
# would change every synthesis and layout, so it is not passed on.
unexport SIGNOFF_MODE

# Queue configuration. q24 is the released one, with the levels sched_bank
# and kinsale_tsu; q32 is the derivative, with sched_bank_q32 and
# kinsale_tsu_q32. The queue count itself stands in the configuration's
# package alone, which every source list takes first.
CONFIG       ?= q24
CONFIG_PKG   := rtl/config/$(CONFIG).sv
QUEUES       := $(shell sed -n 's/^ *localparam int QUEUES *= *\([0-9]*\);/\1/p' $(CONFIG_PKG))
LEVEL_SUFFIX := $(if $(filter q24,$(CONFIG)),,_$(CONFIG))
export CONFIG

ifeq ($(QUEUES),)
$(error no queue count in $(CONFIG_PKG))
endif

# Tool layer and stage fragments
include tools/tools.mk
include flow/names.mk
include flow/common/spares.mk
include views/views.mk
include tb/bench.mk
include flow/lock_reset.mk
include flow/mutant_proofs.mk
include flow/sched_bank/bank.mk
include flow/kinsale_tsu/top.mk
include flow/handoff.mk
include model/murphi/model.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci check-lock early-bank early-top lock help signoff-q32

# Both levels to GDS with their views, then the hand-off. The bank comes
# first, since the top is built on its views.
all: bank-gds bank-views top-gds top-views
	@$(MAKE) --no-print-directory handoff
ifeq ($(CONFIG),q24)
	@$(MAKE) --no-print-directory CONFIG=q32 all
endif

# The derivative's whole sign-off, with its own logs and records
signoff-q32:
	+@$(MAKE) --no-print-directory CONFIG=q32 signoff

# Checks run on every landing
ci:
	bash scripts/ci_checks.sh

check-lock:
	$(SIGNOFF) lock

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the protocol model checks"
	@echo "make lock-reset-sim  the core leaves reset only with LOCK synchronized"
	@echo "make lock-lost-equiv release 2.2's top equals 2.1's outside the lock catch (at commit 9360167)"
	@echo "make mutant-proofs   the two surviving top mutants proved equal to the design"
	@echo "make top-cells   placed cells of the block, spare cells aside, against its bound"
	@echo "make full-queue-power  power and drop on the bench run with the busiest queue macros"
	@echo "make bank-place  the bank through placement"
	@echo "make top-views   the top's abstract, timing models and extraction at SS, TT and FF"
	@echo "make handoff     both levels' views and the macro views into build/handoff"
	@echo "make CONFIG=q32 names  the RTL and testbench under the derivative's module names"
	@echo "make signoff     every level rebuilt and signed off, then the project's checks and the hand-off"
	@echo "make signoff-q32 the same for the 32-queue configuration (any target takes CONFIG=q32)"
