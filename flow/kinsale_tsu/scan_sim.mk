# ============================================================================
# scan_sim.mk                     Scan shift through the top-level chains
# ============================================================================

ifndef TOP_SCAN_MK
TOP_SCAN_MK := $(lastword $(MAKEFILE_LIST))

# The routed top netlist with the eight banks as their own routed netlist,
# shifted in test mode through all eight chains at once, then taken out of
# test mode with the shift data left in place. The kit's models come in RVT
# alone, so the copies name every cell RVT.
TOP_SCAN_NETLIST    ?= $(TOP_BUILD)/$(TOP_NAME)_final.v
TOP_SCAN_BANK       ?= $(BANK_VIEWS)/$(BANK_NAME).v
TOP_SCAN_WORK       ?= $(TOP_BUILD)/scan_sim

# The exit from test mode is run in each order in which rst_n and test_mode
# can fall. The port qualifiers keep every port closed in all three.
TOP_SCAN_EXIT_ORDERS ?= together test_first reset_first

TOP_SCAN_MODELS := views/cluster_pll_ctrl.sv views/cluster_pll.v \
                   views/sram_1r1w_128x64.v views/fakeram_256x64.v

to_rvt = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# $(call top_scan_run,NETLIST,BANK_NETLIST,WORK,EXIT_ORDER)
top_scan_run = $(MAKE) --no-print-directory -f Makefile -f $(TOP_SCAN_MK) top-scan-sim-run \
  TOP_SCAN_NETLIST=$(1) TOP_SCAN_BANK=$(2) TOP_SCAN_WORK=$(3) TOP_SCAN_EXIT_ORDER=$(4)

.PHONY: top-scan-sim top-scan-sim-fault top-scan-sim-run

# ----------------------------------------------------------------------------
# Shift and exit from test mode
# ----------------------------------------------------------------------------

top-scan-sim: $(TOP_SCAN_NETLIST) $(TOP_SCAN_BANK)
	@for order in $(TOP_SCAN_EXIT_ORDERS); do \
	  $(call top_scan_run,$(TOP_SCAN_NETLIST),$(TOP_SCAN_BANK),$(TOP_SCAN_WORK)_$$order,$$order) || exit 1; \
	done
	@echo "TOP SCAN PASS: 8 chains and the exit from test mode in every order of $(TOP_SCAN_NETLIST)"

# The stitching puts the remainder of the top's own flops on chain 7, so
# chains may differ by up to seven flops. LOCK_LOST and the second stages
# of the core flag's and the catch's synchronizers are loaded and captured
# where the trace finds them.
TOP_SCAN_LOCATE := lock_lost=u_reg_port.lock_lost_q \
                   lock_lost_sync=u_reg_port.u_lock_lost_sync.stage2 \
                   catch_sync=u_clock_reset.u_catch_sync.stage2

top-scan-sim-run:
	@mkdir -p $(TOP_SCAN_WORK)
	@python3 scripts/scan_chains.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)/chains.f \
	  --block $(BANK_NAME)=$(TOP_SCAN_BANK) --spread 7 $(addprefix --locate ,$(TOP_SCAN_LOCATE)) \
	  > $(TOP_SCAN_WORK)/chains.log || { cat $(TOP_SCAN_WORK)/chains.log; exit 1; }
	@$(call to_rvt,$(TOP_SCAN_NETLIST),$(TOP_SCAN_WORK)/kinsale_tsu.v)
	@$(call to_rvt,$(TOP_SCAN_BANK),$(TOP_SCAN_WORK)/sched_bank.v)
	$(call simulate,scan_shift_tb,$(SIM_GATE_OPTIONS) -f $(TOP_SCAN_WORK)/chains.f \
	  scripts/scan_shift_tb.sv $(TOP_SCAN_WORK)/kinsale_tsu.v $(TOP_SCAN_WORK)/sched_bank.v \
	  $(TOP_SCAN_MODELS) $(KIT_MODELS),+exit_order=$(TOP_SCAN_EXIT_ORDER),1,$(TOP_SCAN_WORK)/sim.log)
	@grep -E "^(chain|exit|NOTE)|scan_bits_checked" $(TOP_SCAN_WORK)/sim.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The shift must fail on a top netlist with one scan enable tied low, and
# on a bank netlist with one, which shows that the banks' own routed
# netlists take part. The exit with rst_n and test_mode falling together
# must fail when the port qualifiers of both levels are held open. With
# the reset clear of LOCK_LOST removed, its capture with rst_n low and its
# STATUS read after test mode must fail in every exit order.
TOP_SCAN_FAULTS := top bank exit $(addprefix lock_lost_,$(TOP_SCAN_EXIT_ORDERS))

top-scan-sim-fault: $(TOP_SCAN_NETLIST) $(TOP_SCAN_BANK)
	@mkdir -p $(addprefix $(TOP_SCAN_WORK)_fault_,$(TOP_SCAN_FAULTS) lock_lost)
	@python3 tests/cases/scan_enable_cut.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)_fault_top/cut.v
	@python3 tests/cases/scan_enable_cut.py $(TOP_SCAN_BANK) $(TOP_SCAN_WORK)_fault_bank/cut.v
	@python3 tests/cases/port_qualifier_open.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)_fault_exit/top.v
	@python3 tests/cases/port_qualifier_open.py $(TOP_SCAN_BANK) $(TOP_SCAN_WORK)_fault_exit/bank.v
	@python3 tests/cases/lock_lost_clear_removed.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)_fault_lock_lost/top.v
	@for case in $(TOP_SCAN_FAULTS); do \
	  work=$(TOP_SCAN_WORK)_fault_$$case; \
	  netlist=$(TOP_SCAN_NETLIST); bank=$(TOP_SCAN_BANK); order=reset_first; \
	  fault="[1-9][0-9]* of [0-9]+ bits wrong"; \
	  case $$case in \
	    top)  netlist=$$work/cut.v ;; \
	    bank) bank=$$work/cut.v ;; \
	    exit) netlist=$$work/top.v; bank=$$work/bank.v; order=together; \
	          fault="[1-9][0-9]* port faults after test mode" ;; \
	    lock_lost_*) netlist=$(TOP_SCAN_WORK)_fault_lock_lost/top.v; order=$${case#lock_lost_}; \
	          fault="[1-9][0-9]* wrong LOCK_LOST captures, [1-9][0-9]* wrong LOCK_LOST reads" ;; \
	  esac; \
	  if $(call top_scan_run,$$netlist,$$bank,$$work,$$order) > $$work/run.log 2>&1; then \
	    echo "scan simulation passed on the bad input: $$case"; exit 1; \
	  fi; \
	  grep -qE "$$fault" $$work/sim.log \
	    || { echo "scan simulation failed for another reason: $$case"; tail -20 $$work/run.log; exit 1; }; \
	  echo "bad input $$case:"; \
	  grep -E "^chain [0-9]+:.* [1-9][0-9]* wrong|^exit|ns, test_mode|LOCK_LOST (captured|reads) [01x]" $$work/sim.log \
	    | head -6 | sed 's/^/  /'; \
	  grep -E "$$fault" $$work/sim.log | sed 's/^/  /'; \
	done
	@echo "TOP SCAN FAULT PASS: the simulation failed on all $(words $(TOP_SCAN_FAULTS)) bad inputs, as it must"

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# Every scan flop's enable comes from scan_en alone, which the functional
# constraints rely on for their false path from scan_in. The check must
# fail on a top netlist with one enable taken from functional logic.
.PHONY: scan-enable-check

scan-enable-check: $(TOP_SCAN_NETLIST) $(TOP_SCAN_BANK)
	@mkdir -p $(TOP_SCAN_WORK)_enable
	@python3 tests/cases/scan_enable_from_logic.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)_enable/top.v
	@if python3 scripts/scan_enable_check.py $(TOP_SCAN_BANK) $(TOP_SCAN_WORK)_enable/top.v \
	    > $(TOP_SCAN_WORK)_enable/fault.log 2>&1; then \
	  echo "scan enable check passed on the bad input"; exit 1; \
	fi
	@grep -E "comes from|FAIL" $(TOP_SCAN_WORK)_enable/fault.log | sed 's/^/  bad input: /'
	@python3 scripts/scan_enable_check.py $(TOP_SCAN_BANK) $(TOP_SCAN_NETLIST)

endif
