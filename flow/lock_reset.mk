# ============================================================================
# lock_reset.mk                   Lock-gated core reset simulation on the RTL
# ============================================================================

ifndef LOCK_RESET_MK
LOCK_RESET_MK := $(lastword $(MAKEFILE_LIST))

LOCK_RESET_DIR   := build/lock_reset$(LEVEL_SUFFIX)
LOCK_RESET_FILES := views/cluster_pll_ctrl.sv \
                    views/cluster_pll.v \
                    views/sram_1r1w_128x64.v \
                    views/fakeram_256x64.v \
                    tb/models/ICGx1_ASAP7_75t_R.sv \
                    tb/models/asap7_cells.sv \
                    $(CONFIG_PKG) \
                    rtl/kinsale_pkg.sv \
                    $(filter-out rtl/kinsale_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                    scripts/lock_reset_tb.sv

# $(call lock_reset_run,PLUSARGS,LOG)
lock_reset_run = $(MAKE) --no-print-directory -f Makefile -f $(LOCK_RESET_MK) lock-reset-sim-run \
  LOCK_RESET_PLUSARGS="$(1)" LOCK_RESET_LOG=$(2)

.PHONY: lock-reset-sim lock-reset-sim-fault lock-reset-sim-run

# ----------------------------------------------------------------------------
# Power-up, loss of lock and divider change
# ----------------------------------------------------------------------------

lock-reset-sim:
	@$(call lock_reset_run,,$(LOCK_RESET_DIR)/sim.log)
	@grep -E "^(NOTE|BENCH)" $(LOCK_RESET_DIR)/sim.log

lock-reset-sim-run:
	$(call simulate,lock_reset_tb,$(LOCK_RESET_FILES),$(LOCK_RESET_PLUSARGS),1,$(LOCK_RESET_LOG))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# With the synchronized lock forced high from power-up, the core keeps
# running after the PLL loses lock, until the cleared ENABLE reaches it.
# The run must fail on exactly that check.
lock-reset-sim-fault:
	@mkdir -p $(LOCK_RESET_DIR)
	@if $(call lock_reset_run,+force_lock_core,$(LOCK_RESET_DIR)/fault.log) \
	    > $(LOCK_RESET_DIR)/fault_run.log 2>&1; then \
	  echo "lock reset simulation passed with the synchronized lock forced high"; exit 1; \
	fi
	@grep -q "while LOCK is not synchronized on clk_core" $(LOCK_RESET_DIR)/fault.log \
	  || { echo "lock reset simulation failed for another reason"; tail -20 $(LOCK_RESET_DIR)/fault.log; exit 1; }
	@grep -E "^(NOTE|BENCH)|not synchronized" $(LOCK_RESET_DIR)/fault.log
	@echo "LOCK RESET FAULT PASS: the simulation failed with the synchronized lock forced high, as it must"

# ----------------------------------------------------------------------------
# LOCK_LOST against release 1.3
# ----------------------------------------------------------------------------

# The register port equals release 1.3's with its LOCK_LOST patch when
# test_mode is 0, and the proof must fail with test_mode free, where only
# 1.3 clears LOCK_LOST from it. Needs the repository's history.
.PHONY: lock-lost-equiv

lock-lost-equiv:
	@rm -rf $(LOCK_RESET_DIR)/equiv $(LOCK_RESET_DIR)/equiv_free
	@bash scripts/lock_lost_equiv.sh $(LOCK_RESET_DIR)/equiv
	@if bash scripts/lock_lost_equiv.sh $(LOCK_RESET_DIR)/equiv_free free > $(LOCK_RESET_DIR)/equiv_free.log 2>&1; then \
	  echo "the proof passed with test_mode free"; exit 1; \
	fi
	@sed 's/^/  bad input: /' $(LOCK_RESET_DIR)/equiv_free.log

endif
