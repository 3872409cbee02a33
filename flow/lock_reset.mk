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
# Top against release 2.1 outside the lock catch
# ----------------------------------------------------------------------------

# Each configuration's top, synthesized, equals release 2.1's RTL but for
# the next state of ENABLE, LOCK_LOST and the first stage of the core's lock
# synchronizer, which both sides take as free inputs (the cut is described
# in scripts/lock_lost_equiv.sh). The proof must fail on a copy whose core
# lock-loss flag, outside that cone, no longer holds itself. Needs the
# repository's history.
LOCK_EQUIV_DIR  := build/lock_equiv$(LEVEL_SUFFIX)
LOCK_EQUIV_LIBS := $(abspath views/sram_1r1w_128x64_ss.lib views/cluster_pll_ss.lib)
LOCK_EQUIV_LEFS := views/sram_1r1w_128x64.lef views/cluster_pll.lef

.PHONY: lock-lost-equiv lock-lost-equiv-case

lock-lost-equiv:
	@rm -rf $(LOCK_EQUIV_DIR)
	@$(MAKE) --no-print-directory -f Makefile -f $(LOCK_RESET_MK) lock-lost-equiv-case LOCK_EQUIV_CASE=design
	@if $(MAKE) --no-print-directory -f Makefile -f $(LOCK_RESET_MK) lock-lost-equiv-case LOCK_EQUIV_CASE=fault \
	    > $(LOCK_EQUIV_DIR)/fault_run.log 2>&1; then \
	  echo "the proof passed on the changed lock-loss flag"; exit 1; \
	fi
	@test "$$(cat $(LOCK_EQUIV_DIR)/fault_proof/result 2>/dev/null)" = different \
	  || { echo "the proof on the changed lock-loss flag gave no difference"; tail -20 $(LOCK_EQUIV_DIR)/fault_run.log; exit 1; }
	@grep -hE "Found difference|Verdict" $(LOCK_EQUIV_DIR)/fault_proof/eqcheck.log | head -2 | sed 's/^/  bad input: /'
	@echo "LOCK EQUIV PASS: the top of $(CONFIG) equals release 2.1's outside the lock catch, and the changed flag is found"

# The reset and lock synchronizers need flops with an asynchronous clear.
lock-lost-equiv-case: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

lock-lost-equiv-case:
	@bash scripts/lock_lost_equiv.sh $(LOCK_EQUIV_DIR) $(CONFIG) $(LOCK_EQUIV_CASE)
	$(call synthesize,kinsale_tsu,-empty_blackboxes $(LOCK_EQUIV_DIR)/$(LOCK_EQUIV_CASE).v $(LOCK_EQUIV_DIR)/bank.v,constraints/kinsale_tsu.sdc,$(LOCK_EQUIV_LIBS),$(LOCK_EQUIV_LEFS),$(LOCK_EQUIV_DIR)/$(LOCK_EQUIV_CASE)_synth)
	$(call prove_equal,kinsale_tsu,--empty-blackboxes $(LOCK_EQUIV_DIR)/release.v $(LOCK_EQUIV_DIR)/bank.v,$(LOCK_EQUIV_DIR)/$(LOCK_EQUIV_CASE)_synth/kinsale_tsu.v,$(LOCK_EQUIV_DIR)/$(LOCK_EQUIV_CASE)_synth/stages,$(LOCK_EQUIV_DIR)/$(LOCK_EQUIV_CASE)_proof,$(LOCK_EQUIV_LIBS),clk_ref$(comma) clk_test,{},,,off)

endif
