# ============================================================================
# bench.mk                        Testbench runs of the scheduler
# ============================================================================

BENCH_TOP      := kinsale_tsu_tb
BENCH_DIR      := build/tb$(LEVEL_SUFFIX)
BENCH_PERIOD   := +period_ns=10
BENCH_SEED     := 1

# A run is a test name, and after a dash a seed or a PLL divider (div11).
# The first twelve are the runs of sign-off, which takes twelve at most. The
# hints run holds the declaration rate cases alone, and the appends run of
# sign-off ends with them. The DIV 11 runs take the reference at 100 MHz
# with DIV 11, which gives clk_core at 909 ps.
BENCH_RUNS     := workload latency random-1 random-2 chains counted \
                  eventfile resets registers appends testmode heads
BENCH_EXTRA    := hints
BENCH_DIV11    := workload latency registers resets testmode hints
BENCH_ALL      := $(BENCH_RUNS) $(BENCH_EXTRA) $(BENCH_DIV11:%=%-div11)

BENCH_FILES    := $(CONFIG_PKG) \
                  views/cluster_pll_ctrl.sv \
                  views/cluster_pll.v \
                  views/sram_1r1w_128x64.v \
                  views/fakeram_256x64.v \
                  tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/models/asap7_cells.sv \
                  rtl/kinsale_pkg.sv \
                  $(filter-out rtl/kinsale_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  model/kinsale_model_pkg.sv \
                  tb/head_wait_pkg.sv \
                  tb/head_wait_check.sv \
                  tb/kinsale_tsu_tb.sv

bench_words    = $(subst -, ,$(1))
bench_option   = $(if $(filter div%,$(1)),+pll_div=$(1:div%=%),$(addprefix +seed=,$(1)))
bench_plusargs = +test=$(word 1,$(call bench_words,$(1))) \
                 $(call bench_option,$(word 2,$(call bench_words,$(1)))) $(BENCH_PERIOD)

.PHONY: bench bench-verilator bench-always

$(BENCH_DIR)/files.f: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# ============================================================================
# Four states, from unknown flops and memories
# ============================================================================

# make -k bench runs them all when one fails
BENCH_LOGS     := $(BENCH_ALL:%=$(BENCH_DIR)/runs/%.log)

bench: $(BENCH_LOGS)

$(BENCH_LOGS): $(BENCH_DIR)/runs/%.log: $(BENCH_DIR)/files.f bench-always
	$(call simulate,$(BENCH_TOP),-f $(BENCH_DIR)/files.f,$(call bench_plusargs,$*),$(BENCH_SEED),$@)
	@echo "$*: $$(grep '^BENCH' $@ | tail -1)"

bench-always:

# ============================================================================
# Verilator, as sign-off runs the bench
# ============================================================================

BENCH_VERILATOR := $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_VERILATOR): $(BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f \
	  --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) > $(BENCH_DIR)/verilator.log 2>&1

# The total covers the twelve runs of sign-off, whose limit is 40 s
bench-verilator: $(BENCH_VERILATOR)
	@failed=0; total=0; \
	mkdir -p $(BENCH_DIR)/runs; \
	for run in $(BENCH_ALL); do \
	  log=$(BENCH_DIR)/runs/$$run.verilator.log; \
	  case $$run in \
	    *-div*) option=+pll_div=$${run#*-div} ;; \
	    *-*)    option=+seed=$${run#*-} ;; \
	    *)      option= ;; \
	  esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR) +test=$${run%%-*} $$option $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  case " $(BENCH_RUNS) " in *" $$run "*) total=$$(echo "$$total + $$seconds" | bc) ;; esac; \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} ($$seconds s)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	echo "sign-off runs: $$total s together"; \
	exit $$failed

# ============================================================================
# Bad input: a select with fixed priority
# ============================================================================

HEAD_WAIT_FAULT_DIR := $(BENCH_DIR)/head_wait_fault
HEAD_WAIT_FAULT_RUN := appends

.PHONY: head-wait-fault head-wait-fault-run

# The select takes the lowest ready head in every cycle, on a patched copy.
# The appends run keeps low queues refilled while high heads stay ready, so
# the run must fail on the head wait check.
head-wait-fault: $(BENCH_DIR)/files.f
	@rm -rf $(HEAD_WAIT_FAULT_DIR) && mkdir -p $(HEAD_WAIT_FAULT_DIR)/rtl
	@cp rtl/bank_select.sv $(HEAD_WAIT_FAULT_DIR)/rtl/
	@patch --quiet --fuzz=0 -p1 -d $(HEAD_WAIT_FAULT_DIR) < tests/cases/select_fixed_priority.patch
	@sed 's|^rtl/bank_select.sv$$|$(HEAD_WAIT_FAULT_DIR)/rtl/bank_select.sv|' $(BENCH_DIR)/files.f \
	  > $(HEAD_WAIT_FAULT_DIR)/files.f
	@grep -qx "$(HEAD_WAIT_FAULT_DIR)/rtl/bank_select.sv" $(HEAD_WAIT_FAULT_DIR)/files.f \
	  || { echo "the select is not in $(BENCH_DIR)/files.f"; exit 1; }
	@if $(MAKE) --no-print-directory head-wait-fault-run > $(HEAD_WAIT_FAULT_DIR)/make.log 2>&1; then \
	  echo "the $(HEAD_WAIT_FAULT_RUN) run passed with a fixed-priority select"; exit 1; \
	fi
	@grep -q "HEAD WAIT bank" $(HEAD_WAIT_FAULT_DIR)/run.log \
	  || { echo "the run failed for another reason"; tail -20 $(HEAD_WAIT_FAULT_DIR)/run.log; exit 1; }
	@grep -m 3 "HEAD WAIT bank" $(HEAD_WAIT_FAULT_DIR)/run.log
	@echo "HEAD WAIT FAULT PASS: the $(HEAD_WAIT_FAULT_RUN) run failed with a fixed-priority select, as it must"

head-wait-fault-run:
	$(call simulate,$(BENCH_TOP),-f $(HEAD_WAIT_FAULT_DIR)/files.f,$(call bench_plusargs,$(HEAD_WAIT_FAULT_RUN)),$(BENCH_SEED),$(HEAD_WAIT_FAULT_DIR)/run.log)
