# ============================================================================
# eco.mk                          LOCK_LOST change on the routed base
# ============================================================================

# The base's RTL, testbench, model and scripts stay as released, so that
# make rebuilds the base's routed database. The change is a set of patches
# that make applies to a copy of the project in build/eco/src, and the
# layout change is a script on the base's routed database.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/lock_lost_rtl.patch $(wildcard eco/lock_lost_bench.patch)

.PHONY: eco-src eco-bench eco-bench-verilator

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Every file of the project but the build and the version history, with
# the patches applied in order. The copy has a build folder of its own.
ECO_COPIED := Makefile design.json $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/* model/*.sv \
                views/* tools/* constraints/* flow/*/* scripts/*)

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar --exclude=./build --exclude=./.git --exclude=./.ci -cf - . | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/.patched

# ----------------------------------------------------------------------------
# Patched testbench
# ----------------------------------------------------------------------------

# The copy runs its own bench rules, in four states and in Verilator.
eco-bench: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -k bench

eco-bench-verilator: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_SRC) bench-verilator

# ----------------------------------------------------------------------------
# Changed cones on the spares' kinds
# ----------------------------------------------------------------------------

ECO_KINDS := $(sort $(filter-out %DFF% SDF% %TIE%,$(foreach cell,$(TOP_SPARE_CELLS),$(word 1,$(subst :, ,$(cell))))))
ECO_CONES := $(ECO_DIR)/cones/lock_lost_cones.v

.PHONY: eco-cones

eco-cones: $(ECO_CONES)

$(ECO_CONES): eco/lock_lost_cones.sv $(TOOLS_DIR)/eco_synth.tcl flow/common/spares.mk
	$(call map_cones,lock_lost_cones,eco/lock_lost_cones.sv,$(ECO_KINDS),$(ECO_DIR)/cones)
	@cat $(ECO_DIR)/cones/cells.rpt

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

# The base's nets that the cones read, found by name and by function, the
# spares chosen for each cell, and the script on the base's routed
# database, written as the routed database of the flow variant eco.
ECO_BASE_ODB  := $(TOP_RESULTS)/6_final.odb
ECO_NETS      := $(ECO_DIR)/nets.tsv
ECO_PLAN      := $(ECO_DIR)/plan.tsv
ECO_RESULTS   := $(TOP_BUILD)/results/asap7/kinsale_tsu/eco
ECO_LAYERS    ?= M2-M3
ECO_MARGIN    ?= 10
ECO_TAP_LENGTH ?= 0.3

.PHONY: eco-plan eco-route

eco-plan: $(ECO_PLAN)

$(ECO_NETS): $(ECO_BASE_ODB) eco/find_nets.py
	@mkdir -p $(ECO_DIR)
	python3 eco/find_nets.py $(TOP_BUILD)/kinsale_tsu_final.v $@ $(SYNTH_LIBS)

$(ECO_PLAN): $(ECO_NETS) $(ECO_CONES) eco/plan.py $(ECO_DIR)/excluded.txt
	python3 eco/plan.py $(TOP_BUILD)/kinsale_tsu_final.def $(ECO_NETS) $(ECO_CONES) $@ \
	  $(ECO_DIR)/excluded.txt

$(ECO_DIR)/excluded.txt:
	@mkdir -p $(ECO_DIR) && touch $@

eco-route: $(ECO_RESULTS)/5_route.odb

# The flow's environment for a script of the ECO: $(call eco_session,SCRIPT,LOG)
eco_session = $(call layout,$(TOP_CONFIG),8,FLOW_VARIANT=eco ECO_BASE=$(abspath $(ECO_BASE_ODB)) \
  ECO_PLAN=$(abspath $(ECO_PLAN)) ECO_LAYERS=$(ECO_LAYERS) ECO_MARGIN=$(ECO_MARGIN) \
  ECO_TAP_LENGTH=$(ECO_TAP_LENGTH) ECO_OUT=$(abspath $(ECO_DIR)) ECO_TOOLS=$(abspath $(TOOLS_DIR)) \
  RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) run,$(2))

$(ECO_DIR)/edited.def: $(ECO_PLAN) eco/lock_lost_edit.tcl
	@mkdir -p $(ECO_RESULTS)
	$(call eco_session,eco/lock_lost_edit.tcl,$(ECO_DIR)/edit.log)
	@grep -E "FLW-099" $(ECO_DIR)/edit.log

$(ECO_DIR)/pruned.def: $(ECO_DIR)/edited.def eco/def_routes.py
	python3 eco/def_routes.py prune $< $(ECO_DIR)/pins.tsv M1,M2,M3 $@

$(ECO_DIR)/routed.def: $(ECO_DIR)/pruned.def eco/lock_lost_route.tcl $(TOOLS_DIR)/eco_layout.tcl
	$(call eco_session,eco/lock_lost_route.tcl,$(ECO_DIR)/route.log)
	@grep -E "FLW-099|Number of violations" $(ECO_DIR)/route.log | tail -4
	@cp $(ECO_DIR)/scratch.def $@

# Where the tie wires of a spare's group shut its pins in, the router finds
# no way into them. Such spares are left out and the plan is made again,
# up to ECO_ROUNDS times.
ECO_ROUNDS ?= 8

$(ECO_DIR)/scratch_final.def: $(ECO_NETS) $(ECO_CONES) eco/plan.py eco/lock_lost_edit.tcl \
                              eco/def_routes.py eco/lock_lost_route.tcl $(TOOLS_DIR)/eco_layout.tcl
	@rm -f $(ECO_DIR)/excluded.txt $(ECO_DIR)/routed.def && touch $(ECO_DIR)/excluded.txt
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  if $(MAKE) --no-print-directory $(ECO_DIR)/routed.def; then \
	    cp $(ECO_DIR)/routed.def $@; exit 0; \
	  fi; \
	  shut=$$(grep -oE "No access point for spare_[A-Za-z0-9_]+/" $(ECO_DIR)/route.log \
	          | sed -e 's/No access point for //' -e 's|/$$||' | sort -u); \
	  test -n "$$shut" || exit 1; \
	  echo "round $$round: spares left out: $$shut"; \
	  printf '%s\n' $$shut >> $(ECO_DIR)/excluded.txt; \
	done; \
	echo "no plan routed in $(ECO_ROUNDS) rounds"; exit 1

$(ECO_DIR)/final.def: $(ECO_DIR)/scratch_final.def
	python3 eco/def_routes.py splice $(ECO_DIR)/pruned.def $< $(ECO_DIR)/taps.tsv $@

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/final.def eco/lock_lost_load.tcl $(TOOLS_DIR)/eco_layout.tcl
	@cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call eco_session,eco/lock_lost_load.tcl,$(ECO_DIR)/load.log)
	@grep -E "FLW-099|violations|faults" $(ECO_DIR)/load.log | tail -4

# ----------------------------------------------------------------------------
# Final database and GDS of the ECO
# ----------------------------------------------------------------------------

ECO_FINAL_DEF := $(ECO_DIR)/kinsale_tsu_eco.def
ECO_FINAL_GDS := $(ECO_DIR)/kinsale_tsu_eco.gds

.PHONY: eco-gds

eco-gds: $(ECO_FINAL_GDS)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb flow/kinsale_tsu/layer_rc.tcl
	$(call layout,$(TOP_CONFIG),8,FLOW_VARIANT=eco do-finish,$(ECO_DIR)/finish.log)

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.odb flow/common/gds_pins.py
	$(call layout,$(TOP_CONFIG),8,FLOW_VARIANT=eco do-gds,$(ECO_DIR)/gds.log)
	@cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	@cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/kinsale_tsu_eco.v
	@cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/kinsale_tsu_eco.spef
	@$(PYTHON_EXE) flow/common/gds_pins.py $(ECO_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The netlist that sign-off's equivalence takes as the resynthesized RTL,
# built in the patched copy on the bank's views of this build.
ECO_SYNTH := $(ECO_SRC)/build/kinsale_tsu/synth/kinsale_tsu.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/.patched $(BANK_VIEWS)/sched_bank_ss.lib
	@$(MAKE) --no-print-directory -C $(ECO_SRC) top-synth BANK_VIEWS=$(abspath $(BANK_VIEWS))

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# The configuration is the top's own with the ECO's design and files, its
# frozen table and its crossing, written by eco/eco_config.py. A run of
# eco-config that changes the committed file fails, so that it is committed.
ECO_CONFIG := signoff/kinsale_tsu_eco.toml
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SIGNOFF ?= build/signoff_eco

.PHONY: eco-config eco-signoff eco-checks eco-function

eco-config:
	@mkdir -p $(ECO_DIR)
	@python3 eco/eco_config.py config signoff/kinsale_tsu.toml eco/kinsale_tsu_eco_part.toml \
	  $(ECO_DIR)/kinsale_tsu_eco.toml
	@cmp -s $(ECO_DIR)/kinsale_tsu_eco.toml $(ECO_CONFIG) \
	  || { cp $(ECO_DIR)/kinsale_tsu_eco.toml $(ECO_CONFIG); echo "$(ECO_CONFIG) written again: commit it"; exit 1; }

$(ECO_DESIGN): design.json eco/eco_config.py $(ECO_SRC)/.patched
	python3 eco/eco_config.py design design.json $(ECO_SRC) $@

eco-signoff: eco-config $(ECO_DESIGN) $(ECO_SYNTH) $(ECO_FINAL_GDS) views-rebuilt
	signoff run $(ECO_CONFIG) -j 8 --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) \
	  -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS) -D bank_report=$(BANK_SIGNOFF)

# The patched testbench in Verilator, with its coverage, as CI runs it
# beside the base's.
eco-function: $(ECO_DESIGN)
	@rm -rf build/ci/signoff_eco_function
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out build/ci/signoff_eco_function -j 8

# ----------------------------------------------------------------------------
# The project's own checks on the ECO
# ----------------------------------------------------------------------------

# Flat timing across both levels in both modes, the scan shift through all
# chains of the ECO's netlist, and the lock-gated reset simulation of the
# patched copy.
ECO_CHECKS := $(ECO_DIR)/checks

eco_flat_run = FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(ECO_DIR)/kinsale_tsu_eco.v \
  TOP_SPEF=$(ECO_DIR)/kinsale_tsu_eco.spef BANK_NETLIST=$(BANK_VIEWS)/sched_bank.v \
  BANK_SPEF=$(BANK_VIEWS)/sched_bank_$(2).spef FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_FAULT= \
  $(LAYOUT_SCRIPT) -no_splash -threads 4 $(3)

# The clock targets (insertion, skew across partitions, forwarded clock)
# are measured again, since the ECO's flops hang on a leaf of the
# reference tree; the drop totals need the ECO's whole sign-off.
eco-checks: $(ECO_FINAL_GDS) $(ECO_SRC)/.patched
	@mkdir -p $(ECO_CHECKS)
	@failed=0; for run in "func ss" "func ff" "shift ss" "shift ff"; do set -- $$run; \
	  $(call eco_flat_run,$$1,$$2,scripts/flat_timing.tcl) > $(ECO_CHECKS)/flat_$$1_$$2.log 2>&1 || failed=1; \
	  grep -h "^FLAT" $(ECO_CHECKS)/flat_$$1_$$2.log || failed=1; \
	done; \
	$(call eco_flat_run,func,ss,scripts/clock_insertion.tcl) > $(ECO_CHECKS)/clock.log 2>&1 || failed=1; \
	grep -h "^CLOCK" $(ECO_CHECKS)/clock.log || failed=1; \
	if [ -s $(ECO_SIGNOFF)/report.json ]; then \
	  $(PYTHON_EXE) scripts/ir_drop_total.py $(ECO_CONFIG) $(ECO_SIGNOFF)/report.json \
	    signoff/sched_bank.toml $(BANK_SIGNOFF) > $(ECO_CHECKS)/ir.log 2>&1 || failed=1; \
	  grep -h "^IR\|^TARGET\|drop" $(ECO_CHECKS)/ir.log | tail -6; \
	else echo "no whole sign-off of the ECO in $(ECO_SIGNOFF): drop totals not run"; failed=1; fi; \
	$(MAKE) --no-print-directory top-scan-sim TOP_SCAN_NETLIST=$(ECO_DIR)/kinsale_tsu_eco.v \
	  TOP_SCAN_WORK=$(ECO_CHECKS)/scan_sim > $(ECO_CHECKS)/scan.log 2>&1 || failed=1; \
	tail -1 $(ECO_CHECKS)/scan.log; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) lock-reset-sim > $(ECO_CHECKS)/lock_reset.log 2>&1 || failed=1; \
	grep -E "^(NOTE|BENCH)" $(ECO_CHECKS)/lock_reset.log | tail -3; \
	exit $$failed

# ----------------------------------------------------------------------------
# Views and hand-off notes of the ECO
# ----------------------------------------------------------------------------

# The top's abstract, timing models and extraction, as for the base, from
# the ECO's final database, and the notes that name the patches, the
# spares used and the layers changed.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_NOTES     := $(ECO_DIR)/lock_lost_eco.txt

.PHONY: eco-views

eco-views: $(ECO_VIEWS_DIR)/kinsale_tsu.lef $(ECO_NOTES)

$(ECO_VIEWS_DIR)/kinsale_tsu.lef: $(ECO_FINAL_GDS) $(TOP_SDC) flow/kinsale_tsu/views.tcl
	$(call write_top_views,$(ECO_RESULTS)/6_final.odb,$(ECO_VIEWS_DIR))

$(ECO_NOTES): $(ECO_FINAL_GDS) eco/eco_config.py eco/kinsale_tsu_eco_part.toml
	python3 eco/eco_config.py notes $(ECO_PLAN) $(ECO_DIR)/gained.tsv $(ECO_DIR)/pins.tsv \
	  eco/kinsale_tsu_eco_part.toml $@

# ----------------------------------------------------------------------------
# Mutants of the changed RTL
# ----------------------------------------------------------------------------

# Sign-off's own draw of mutants spans the whole design. These are planted
# in the changed lines alone and run through the bench runs that check
# LOCK_LOST.
.PHONY: eco-mutants

eco-mutants: $(ECO_SRC)/.patched
	python3 eco/mutants.py $(ECO_SRC) $(ECO_DIR)/mutants

# ----------------------------------------------------------------------------
# DRC draws of the ECO
# ----------------------------------------------------------------------------

# Each seed draws another set of windows of the ECO's GDS into
# $(DRC_OUT)/eco_SEED, as drc-top-N does for the base. eco-windows lists
# the windows that the changed wires and vias touch, and fails while one
# of them is in no draw of the GDS as it is now.
.PHONY: eco-windows

drc-eco-%:
	@mkdir -p $(DRC_OUT)
	@signoff run $(ECO_CONFIG) --only drc --seed $* -j $(DRC_JOBS) --out $(DRC_OUT)/eco_$* \
	  -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS) -D bank_report=$(BANK_SIGNOFF) \
	  > $(DRC_OUT)/eco_$*.log 2>&1; status=$$?; tail -1 $(DRC_OUT)/eco_$*.log; exit $$status

eco-windows:
	@$(PYTHON_EXE) scripts/eco_windows.py --base $(TOP_FINAL_DEF) --eco $(ECO_FINAL_DEF) \
	  --gds $(ECO_FINAL_GDS) $(wildcard $(DRC_OUT)/eco_*/)

# ----------------------------------------------------------------------------
# Patched bench on the ECO's netlist
# ----------------------------------------------------------------------------

# The twelve runs of the patched bench in four states on the ECO's routed
# netlist, with the banks' routed netlist and the kit's cell models, which
# come in RVT alone. ECO_GATE_NETLIST may name another top netlist, such as
# the base's, on which the LOCK_LOST checks must fail.
ECO_GATE_NETLIST ?= $(ECO_DIR)/kinsale_tsu_eco.v
ECO_GATE_DIR     ?= $(ECO_DIR)/gate
ECO_GATE_FILES    = $(addprefix $(ECO_SRC)/,views/cluster_pll_ctrl.sv views/cluster_pll.v \
                      views/sram_1r1w_128x64.v views/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.sv) \
                    $(KIT_MODELS) $(ECO_SRC)/rtl/kinsale_pkg.sv $(ECO_GATE_DIR)/kinsale_tsu.v \
                    $(ECO_GATE_DIR)/sched_bank.v $(ECO_SRC)/model/kinsale_model_pkg.sv \
                    $(ECO_SRC)/tb/kinsale_tsu_tb.sv
ECO_GATE_LOGS     = $(BENCH_RUNS:%=$(ECO_GATE_DIR)/%.log)

.PHONY: eco-bench-gate

eco-bench-gate: $(ECO_GATE_LOGS)

$(ECO_GATE_DIR)/kinsale_tsu.v: $(ECO_GATE_NETLIST)
	@mkdir -p $(ECO_GATE_DIR)
	@$(call to_rvt,$<,$@)

$(ECO_GATE_DIR)/sched_bank.v: $(BANK_VIEWS)/sched_bank.v
	@mkdir -p $(ECO_GATE_DIR)
	@$(call to_rvt,$<,$@)

$(ECO_GATE_LOGS): $(ECO_GATE_DIR)/%.log: $(ECO_SRC)/.patched $(ECO_GATE_DIR)/kinsale_tsu.v $(ECO_GATE_DIR)/sched_bank.v
	$(call simulate,$(BENCH_TOP),$(SIM_GATE_OPTIONS) $(ECO_GATE_FILES),$(call bench_plusargs,$*),$(BENCH_SEED),$@)
	@echo "$* on $(ECO_GATE_NETLIST): $$(grep '^BENCH' $@ | tail -1)"
