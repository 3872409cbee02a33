# ============================================================================
# bench.mk                        Testbench runs of the scheduler
# ============================================================================

BENCH_TOP      := kinsale_tsu_tb
BENCH_DIR      := build/tb
BENCH_PERIOD   := +period_ns=10
BENCH_SEED     := 1

# A run is a test name, and a seed after a dash
BENCH_RUNS     := workload latency random-1 random-2 chains counted \
                  eventfile resets registers appends testmode

BENCH_FILES    := views/cluster_pll_ctrl.sv \
                  views/cluster_pll.v \
                  views/sram_1r1w_128x64.v \
                  views/fakeram_256x64.v \
                  tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/models/asap7_cells.sv \
                  rtl/kinsale_pkg.sv \
                  $(filter-out rtl/kinsale_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  model/kinsale_model_pkg.sv \
                  tb/kinsale_tsu_tb.sv

bench_words    = $(subst -, ,$(1))
bench_plusargs = +test=$(word 1,$(call bench_words,$(1))) \
                 $(addprefix +seed=,$(word 2,$(call bench_words,$(1)))) $(BENCH_PERIOD)

.PHONY: bench bench-verilator bench-always

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# ============================================================================
# Four states, from unknown flops and memories
# ============================================================================

# make -k bench runs them all when one fails
BENCH_LOGS     := $(BENCH_RUNS:%=$(BENCH_DIR)/runs/%.log)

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

bench-verilator: $(BENCH_VERILATOR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/$$run.verilator.log; \
	  mkdir -p $(BENCH_DIR)/runs; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR) +test=$${run%%-*} $$(case $$run in *-*) echo +seed=$${run#*-};; esac) \
	    $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} ($$seconds s)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
