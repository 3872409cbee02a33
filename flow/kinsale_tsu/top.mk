# ============================================================================
# top.mk                          Top-level synthesis, layout and checks
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

TOP_CONFIG  := flow/kinsale_tsu$(LEVEL_SUFFIX)/config.mk
TOP_BUILD   := build/kinsale_tsu$(LEVEL_SUFFIX)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/kinsale_tsu/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/kinsale_tsu/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/kinsale_tsu/base

# Every module but the bank's own. The banks are black boxes here, taken
# from the views of their own layout.
TOP_MODULES := $(filter-out rtl/kinsale_pkg.sv rtl/sched_bank.sv rtl/queue_sram.sv rtl/bank_%.sv, \
                            $(sort $(wildcard rtl/*.sv)))
TOP_SOURCES := $(CONFIG_PKG) rtl/kinsale_pkg.sv $(patsubst rtl/kinsale_tsu.sv,$(TOP_RTL),$(TOP_MODULES))

# Both are exported to the flow, so a value in the environment can come from
# a make of the other configuration. Only the command line may set them.
ifneq ($(origin BANK_VIEWS),command line)
BANK_VIEWS := build/sched_bank$(LEVEL_SUFFIX)/views
endif
ifneq ($(origin BANK_GDS),command line)
BANK_GDS   := build/sched_bank$(LEVEL_SUFFIX)/$(BANK_NAME)_final.gds
endif
export BANK_VIEWS BANK_GDS

# The derivative reads its own reference period ahead of the common
# constraints. The flow and the hand-off take one file, so the two are
# joined in the build folder.
ifeq ($(LEVEL_SUFFIX),)
TOP_SDC := constraints/kinsale_tsu.sdc
else
TOP_SDC := $(TOP_BUILD)/kinsale_tsu$(LEVEL_SUFFIX).sdc

$(TOP_SDC): constraints/kinsale_tsu$(LEVEL_SUFFIX).sdc constraints/kinsale_tsu.sdc
	@mkdir -p $(dir $@)
	@{ echo "# $(notdir $@), joined by make from $^"; cat $^; } > $@
endif

TOP_MACRO_LIBS := $(BANK_VIEWS)/$(BANK_NAME)_ss.lib views/sram_1r1w_128x64_ss.lib \
                  views/cluster_pll_ss.lib
TOP_MACRO_LEFS := $(BANK_VIEWS)/$(BANK_NAME).lef views/sram_1r1w_128x64.lef \
                  views/cluster_pll.lef
# The bank's views and GDS are the bank layout's products, so they are no
# prerequisites here: a top build never starts a bank build, and the bank
# is built first wherever both are.
TOP_OWN_VIEWS := $(filter-out $(BANK_VIEWS)/%,$(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS))

# The top's netlist and layout are still timed against the bank's views, so
# they must be built again when a bank build changes them. The views' sums
# stand in for them as a prerequisite, and the file of sums is written anew
# only when a view's content changes. Without it, a top built before the
# bank kept a netlist synthesized on the older views (run top_15).
TOP_BANK_SUMS  := $(TOP_BUILD)/bank_views.checksums
TOP_BANK_VIEWS := bank_lef=$(BANK_VIEWS)/$(BANK_NAME).lef \
                  bank_lib_ss=$(BANK_VIEWS)/$(BANK_NAME)_ss.lib \
                  bank_lib_ff=$(BANK_VIEWS)/$(BANK_NAME)_ff.lib

$(TOP_BANK_SUMS): FORCE
	@python3 scripts/stage_checksums.py write $@ $(TOP_BANK_VIEWS) --if-changed

FORCE:

TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) flow/common/scan.tcl \
  $(addprefix flow/kinsale_tsu/,floorplan_pre.tcl floorplan_post.tcl macro_place.tcl pins.tcl \
    tapcell.tcl clock_root.tcl lock_catch.tcl pdn.tcl pdn_post.tcl fastroute.tcl make_tracks.tcl) \
  tools/router_setup.tcl tools/layout_options.mk
TOP_PLACE_HOOKS     := $(TOP_CONFIG) flow/kinsale_tsu/pins.tcl flow/kinsale_tsu/place_scan.tcl \
                       flow/kinsale_tsu/provide_repeaters.tcl \
                       flow/kinsale_tsu/place_checks.tcl flow/common/place_checks.tcl flow/common/scan.tcl

TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_NAME).v
TOP_PLACED  := $(TOP_RESULTS)/3_place.odb
TOP_DEF     := $(TOP_BUILD)/$(TOP_NAME)_placed.def

.PHONY: top-synth top-floorplan top-place top-early

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The reset and lock synchronizers need flops with an asynchronous clear,
# which the bank's list bars.
$(TOP_NETLIST): SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOP_OWN_VIEWS) $(TOP_BANK_SUMS) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(TOP_NAME),$(TOP_SOURCES),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_BUILD)/synth)
	@test "$$($(call synth_sdc_warnings,$(TOP_BUILD)/synth))" = 0 \
	  || { echo "top: constraints that synthesis could not apply"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and grid
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_OWN_VIEWS) $(TOP_FLOORPLAN_HOOKS)
	@mkdir -p $(TOP_RESULTS)
	@cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),4,do-1_synth do-floorplan,$(TOP_BUILD)/floorplan.log)
	@grep -h "FLW-09" $(TOP_LOGS)/2_*.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The flow stops here on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin.
top-place: $(TOP_DEF)
	@tclsh flow/common/flow_gate.tcl $(TOP_REPORTS) \
	  $$($(call layout_sdc_warnings,$(TOP_LOGS)/*.log))

$(TOP_PLACED): $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(call layout,$(TOP_CONFIG),8,do-place,$(TOP_BUILD)/place.log)
	@grep -E "^(tns|wns|worst slack)" $(TOP_REPORTS)/3_detailed_place.rpt

$(TOP_DEF): $(TOP_PLACED) flow/kinsale_tsu/image.tcl flow/common/report_paths.tcl
	$(call layout,$(TOP_CONFIG),8,3_place.odb.def 3_place.odb.v,$(TOP_BUILD)/def.log)
	$(call layout,$(TOP_CONFIG),8,PATHS_STAGE=3_place RUN_SCRIPT=$(abspath flow/common/report_paths.tcl) \
	  RUN_LOG_NAME_STEM=3_paths run,$(TOP_BUILD)/paths.log)
	@head -4 $(TOP_REPORTS)/3_place_paths.rpt
	@cp $(TOP_RESULTS)/3_place.odb.def $@
	@cp $(TOP_RESULTS)/3_place.odb.v $(TOP_BUILD)/$(TOP_NAME)_placed.v
	@QT_QPA_PLATFORM=offscreen DEF=$@ IMAGE=$(TOP_BUILD)/$(TOP_NAME)_placed.png \
	  LEFS="$(TOP_MACRO_LEFS)" openroad -no_splash -exit flow/kinsale_tsu/image.tcl \
	  > $(TOP_BUILD)/image.log 2>&1

# Failing setup endpoints of the placed top with placement wires and ideal
# clocks, sorted into classes by cause.
.PHONY: top-place-classes

top-place-classes: $(TOP_PLACED)
	$(call layout,$(TOP_CONFIG),8,STA_LEVEL=placed STA_CHECK=setup FLAT_MODE=func FLAT_CORNER=ss \
	  STA_OUT=$(abspath $(TOP_BUILD))/place_endpoints.txt RUN_SCRIPT=$(abspath scripts/sta_endpoints.tcl) \
	  RUN_LOG_NAME_STEM=3_endpoints run,$(TOP_BUILD)/place_endpoints.log)
	@python3 scripts/endpoint_classes.py $(TOP_BUILD)/place_endpoints.txt | tee $(TOP_BUILD)/place_classes.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

TOP_CTS_SCRIPTS := $(TOP_CONFIG) $(TOP_SDC) $(addprefix flow/kinsale_tsu/,cts.tcl cts_tree.tcl cts_post.tcl) \
                   flow/common/spares.tcl flow/common/spares.mk
TOP_CTS         := $(TOP_RESULTS)/4_cts.odb

.PHONY: top-cts

top-cts: $(TOP_CTS)

$(TOP_CTS): $(TOP_PLACED) $(TOP_CTS_SCRIPTS)
	$(call layout,$(TOP_CONFIG),8,RUN_SCRIPT=$(abspath flow/kinsale_tsu/cts.tcl) \
	  RUN_LOG_NAME_STEM=4_cts run,$(TOP_BUILD)/cts.log)
	@grep -E "FLW-09[67]|worst slack|^tns" $(TOP_BUILD)/cts.log | tail -16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

TOP_ROUTE_HOOKS := $(TOP_CONFIG) flow/kinsale_tsu/fastroute.tcl
TOP_ROUTED      := $(TOP_RESULTS)/5_3_fillcell.odb

.PHONY: top-route

top-route: $(TOP_ROUTED)

# The repair after global routing aims just below zero hold slack, so that
# ends which meet hold get no padding: every endpoint met hold there, and
# the margin alone added 558 buffers (run top_09), and a margin of 0 still
# padded the narrow ones with 920 (run top_10c). The repair on the routed
# database holds the full margin again on extracted wires.
$(TOP_ROUTED): $(TOP_CTS) $(TOP_ROUTE_HOOKS)
	$(call layout,$(TOP_CONFIG),8,HOLD_SLACK_MARGIN=-1 do-route,$(TOP_BUILD)/route.log)
	@grep -E "GRT-9010|Total wire length|violations|worst slack|^tns" $(TOP_BUILD)/route.log | tail -8

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

# Shift hold first, in the shift constraints, then the functional repair.
TOP_ECO_SHIFT := $(TOP_RESULTS)/5_4_shift.odb
TOP_ECO       := $(TOP_RESULTS)/5_5_eco.odb

.PHONY: top-eco

top-eco: $(TOP_ECO)

$(TOP_ECO_SHIFT): $(TOP_ROUTED) $(TOP_SDC) flow/kinsale_tsu/eco.tcl $(TOP_CONFIG) tools/layout_options.mk
	$(call layout,$(TOP_CONFIG),8,ECO_MODE=shift ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_shift.odb \
	  RUN_SCRIPT=$(abspath flow/kinsale_tsu/eco.tcl) RUN_LOG_NAME_STEM=5_4_shift run,$(TOP_BUILD)/eco_shift.log)
	@grep -E "FLW-098" $(TOP_BUILD)/eco_shift.log

$(TOP_ECO): $(TOP_ECO_SHIFT)
	$(call layout,$(TOP_CONFIG),8,ECO_MODE=func ECO_INPUT=5_4_shift.odb ECO_OUTPUT=5_5_eco.odb \
	  RUN_SCRIPT=$(abspath flow/kinsale_tsu/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco run,$(TOP_BUILD)/eco.log)
	@grep -E "FLW-098" $(TOP_BUILD)/eco.log

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The repaired database takes the place of the routed one for the flow's
# last steps. The stream puts port shapes on the pin datatype alone, so
# they are copied to drawn metal where the routing does not cover them.
TOP_FINAL     := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_DEF := $(TOP_BUILD)/$(TOP_NAME)_final.def
TOP_FINAL_GDS := $(TOP_BUILD)/$(TOP_NAME)_final.gds
PYTHON_EXE    ?= python3

.PHONY: top-gds

top-gds: $(TOP_FINAL_GDS)

$(TOP_FINAL): $(TOP_ECO) flow/kinsale_tsu/layer_rc.tcl
	@cp $(TOP_ECO) $(TOP_RESULTS)/5_route.odb
	$(call layout,$(TOP_CONFIG),8,do-finish,$(TOP_BUILD)/finish.log)

# The top's GDS takes the layout of each cell once: the kit's cells from
# the kit's GDS, then the bank from its own GDS. The flow's merge reads the
# bank's GDS over the kit's, which draws every kit cell that the bank uses,
# and every via of a name that both levels use, a second time. The flow
# writes the stream's technology, and the project's merge reads it with the
# top's final DEF. The macros other than the bank have no layout here.
KIT_GDS         := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_EMPTY_CELLS := fakeram_256x64|sram_1r1w_128x64|cluster_pll
TOP_STREAM_TECH  = $(TOP_BUILD)/objects/asap7/kinsale_tsu/base/klayout.lyt

$(TOP_FINAL_GDS): $(TOP_FINAL) flow/common/gds_pins.py flow/common/gds_merge.py
	$(call layout,$(TOP_CONFIG),8,do-klayout_tech do-klayout,$(TOP_BUILD)/gds.log)
	@$(PYTHON_EXE) flow/common/gds_merge.py --tech $(TOP_STREAM_TECH) --def $(TOP_RESULTS)/6_final.def \
	  --top $(TOP_NAME) --allow-empty "$(TOP_EMPTY_CELLS)" --out $(TOP_RESULTS)/6_final.gds \
	  $(KIT_GDS) $(BANK_GDS) > $(TOP_BUILD)/merge.log 2>&1 || { tail -5 $(TOP_BUILD)/merge.log; exit 1; }
	@grep -E "cells drawn|^MERGE" $(TOP_BUILD)/merge.log
	@cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	@cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/$(TOP_NAME)_final.v
	@cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/$(TOP_NAME)_final.spef
	@$(PYTHON_EXE) flow/common/gds_pins.py $(TOP_RESULTS)/6_final.gds $@

# The picture of the final layout for the run records, under 200 kB.
runs/top$(LEVEL_SUFFIX)_layout.png: $(TOP_FINAL_GDS) flow/kinsale_tsu/image.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$(TOP_FINAL_DEF) IMAGE=$@ RESOLUTION=0.75 \
	  LEFS="$(TOP_MACRO_LEFS)" openroad -no_splash -exit flow/kinsale_tsu/image.tcl \
	  > $(TOP_BUILD)/final_image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

BANK_SIGNOFF ?= build/signoff_bank$(LEVEL_SUFFIX)/report.json
TOP_SIGNOFF  := build/signoff_top$(LEVEL_SUFFIX)

# The whole run takes about an hour on 8 jobs. Its levels check needs the
# bank's own whole run on the same GDS (BANK_SIGNOFF).
.PHONY: top-signoff

top-signoff: $(TOP_FINAL_GDS) views-rebuilt $(NAMED_SOURCES)
	signoff run signoff/kinsale_tsu$(LEVEL_SUFFIX).toml -j 8 --out $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) \
	  -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS) -D bank_report=$(BANK_SIGNOFF)

# Power and drop with the queues in use: sign-off's own power and drop
# checks at both levels on the bench run whose queue macros are read and
# written most often (scripts/queue_activity.sh names it), and the drops of
# both levels summed as for the workload. Each level runs
# a copy of its configuration in which only the workload differs, and at
# the top each bank draws the power of its own run on that same bench run.
# Its clk_core runs at the constraints' 909 ps as in the workload's own
# power run, with the PLL at DIV 11 on the 100 MHz reference.
FULL_QUEUE_RUN ?= +test=chains +pll_div=11 +period_ns=10
FULL_QUEUE_OUT ?= build/full_queue$(LEVEL_SUFFIX)

full_queue_config = sed -e 's/^workload = .*$$/workload = "$(2)"/' $(3) signoff/$(1).toml \
  > $(FULL_QUEUE_OUT)/$(1)_full.toml && grep -q '^workload = "$(2)"' $(FULL_QUEUE_OUT)/$(1)_full.toml

.PHONY: full-queue-power

full-queue-power: $(TOP_FINAL_GDS) $(BANK_VIEWS_DIR)/$(BANK_NAME).lef $(NAMED_SOURCES)
	@mkdir -p $(FULL_QUEUE_OUT)
	bash scripts/queue_activity.sh build/queue_activity$(LEVEL_SUFFIX) $(if $(LEVEL_SUFFIX),designs/kinsale_tsu$(LEVEL_SUFFIX).json,design.json) | tail -14
	$(call full_queue_config,sched_bank$(LEVEL_SUFFIX),$(FULL_QUEUE_RUN),)
	signoff run $(FULL_QUEUE_OUT)/sched_bank$(LEVEL_SUFFIX)_full.toml -j 4 --only power,ir --out $(FULL_QUEUE_OUT)/bank
	bank_mw=$$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"], 2))' \
	  $(FULL_QUEUE_OUT)/bank/report.json) && \
	$(call full_queue_config,kinsale_tsu$(LEVEL_SUFFIX),$(FULL_QUEUE_RUN),-e "s/^macro_mw.$(BANK_NAME) = .*/macro_mw.$(BANK_NAME) = $$bank_mw/")
	signoff run $(FULL_QUEUE_OUT)/kinsale_tsu$(LEVEL_SUFFIX)_full.toml -j 4 --only power,ir --out $(FULL_QUEUE_OUT)/top \
	  -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS) -D bank_report=$(FULL_QUEUE_OUT)/bank/report.json
	python3 scripts/power_breakdown.py $(FULL_QUEUE_OUT)/bank signoff/sched_bank$(LEVEL_SUFFIX).limits.toml \
	  > $(FULL_QUEUE_OUT)/bank_classes.txt && sed -n 1,12p $(FULL_QUEUE_OUT)/bank_classes.txt
	python3 scripts/power_breakdown.py $(FULL_QUEUE_OUT)/top signoff/kinsale_tsu$(LEVEL_SUFFIX).limits.toml \
	  $(FULL_QUEUE_OUT)/kinsale_tsu$(LEVEL_SUFFIX)_full.toml > $(FULL_QUEUE_OUT)/top_classes.txt \
	  && sed -n 1,16p $(FULL_QUEUE_OUT)/top_classes.txt
	$(PYTHON_EXE) scripts/ir_drop_total.py $(FULL_QUEUE_OUT)/kinsale_tsu$(LEVEL_SUFFIX)_full.toml \
	  $(FULL_QUEUE_OUT)/top/report.json $(FULL_QUEUE_OUT)/sched_bank$(LEVEL_SUFFIX)_full.toml \
	  $(FULL_QUEUE_OUT)/bank/report.json | tee $(FULL_QUEUE_OUT)/ir_total.txt

# ----------------------------------------------------------------------------
# Flat timing and the targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Both levels' final netlists with their extraction, the bank's read once
# for each instance. Setup is judged at SS and hold at FF, in both modes.
TOP_CHECKS   := $(TOP_BUILD)/checks
BANK_ODB     ?= $(BANK_FINAL)

flat_run = FLOW_HOME=$(FLOW_HOME) TOP_SDC=$(TOP_SDC) DESIGN_NAME=$(TOP_NAME) TOP_NETLIST=$(TOP_BUILD)/$(TOP_NAME)_final.v \
  TOP_SPEF=$(TOP_BUILD)/$(TOP_NAME)_final.spef BANK_NETLIST=$(BANK_VIEWS)/$(BANK_NAME).v \
  BANK_SPEF=$(BANK_VIEWS)/$(BANK_NAME)_$(2).spef FLAT_BANK_SDC=$(or $(5),$(BANK_SDC)) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_FAULT=$(4) \
  $(LAYOUT_SCRIPT) -no_splash -threads 4 $(3)
layout_target = LAYOUT=$(1) TARGET=$(2) FAULT=$(3) BANK_NAME=$(BANK_NAME) $(LAYOUT_SCRIPT) -no_splash scripts/layout_targets.tcl
spare_check = LAYOUT=$(1) CELLS="$(2)" REACH=$(SPARE_REACH) FAULT=$(3) $(LAYOUT_SCRIPT) -no_splash \
  scripts/spare_cells.tcl

# Placed cells of the block, spare cells aside, counted by origin on each
# level's final database as the run table counts them. The datasheet bounds
# the released configuration at 200,000 (section 12); the derivative has
# no bound.
BLOCK_CELLS_LIMIT := $(if $(LEVEL_SUFFIX),,200000)
cell_count = ODB=$(1) FAULT=$(2) $(LAYOUT_SCRIPT) -no_splash scripts/cell_origins.tcl
block_cells = { $(call cell_count,$(BANK_ODB),) > $(TOP_CHECKS)/cells_bank.log 2>&1; \
  $(call cell_count,$(TOP_FINAL),$(1)) > $(TOP_CHECKS)/cells_top$(if $(1),_fault).log 2>&1; \
  python3 scripts/block_cells.py $(TOP_CHECKS)/cells_bank.log $(TOP_CHECKS)/cells_top$(if $(1),_fault).log \
    $(BLOCK_CELLS_LIMIT); }

# $(call must_fail,LOG,COMMAND): the command must fail on its bad input.
must_fail = if $(2) > $(1) 2>&1; then echo "passed on a bad input: $(1)"; exit 1; fi; \
  grep -hE "^(FLAT|CLOCK|TARGET|SPARES|ROOM)" $(1) | grep FAIL | head -1 | sed 's/^/  bad input: /'

.PHONY: top-flat-timing top-cells check-targets check-targets-faults

top-cells: $(TOP_FINAL_GDS)
	@mkdir -p $(TOP_CHECKS)
	@$(call block_cells,)

top-flat-timing: $(TOP_FINAL_GDS)
	@mkdir -p $(TOP_CHECKS)
	@failed=0; for run in "func ss" "func ff" "shift ss" "shift ff"; do set -- $$run; \
	  $(call flat_run,$$1,$$2,scripts/flat_timing.tcl,) > $(TOP_CHECKS)/flat_$$1_$$2.log 2>&1 \
	    || failed=1; grep -h "^FLAT" $(TOP_CHECKS)/flat_$$1_$$2.log || failed=1; \
	done; exit $$failed

# Each check is first seen to fail on its bad input in tests/cases.
check-targets-faults: $(TOP_FINAL_GDS)
	@mkdir -p $(TOP_CHECKS)
	@echo "bad inputs, each of which must fail its check:"
	@$(call must_fail,$(TOP_CHECKS)/fault_flat.log,$(call flat_run,shift,ss,scripts/flat_timing.tcl,tests/cases/flat_timing_slow_net.tcl))
	@grep -v "fakeram_256x64" $(BANK_SDC) > $(TOP_CHECKS)/bank_without_macro_derate.sdc
	@$(call must_fail,$(TOP_CHECKS)/fault_macro_derate.log,$(call flat_run,func,ff,scripts/flat_timing.tcl,,$(TOP_CHECKS)/bank_without_macro_derate.sdc))
	@$(call must_fail,$(TOP_CHECKS)/fault_clock.log,$(call flat_run,func,ss,scripts/clock_insertion.tcl,tests/cases/clock_late_bank.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_utilization.log,$(call layout_target,$(BANK_ODB),bank_utilization,tests/cases/bank_overfull.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_channels.log,$(call layout_target,$(TOP_FINAL),channels,tests/cases/channel_wide.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_halo.log,$(call layout_target,$(TOP_FINAL),pll_halo,tests/cases/pll_halo_intrusion.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_pll_supply.log,$(call layout_target,$(TOP_FINAL),pll_supply,tests/cases/pll_supply_shared.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_lock_stub.log,$(call layout_target,$(TOP_FINAL),lock_stub,tests/cases/lock_stub_buffered.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_provide_pins.log,$(call layout_target,$(TOP_FINAL),provide_pins,tests/cases/provide_pin_in_channel.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_provide_routes.log,$(call layout_target,$(TOP_FINAL),provide_routes,tests/cases/provide_route_removed.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_spares.log,$(call spare_check,$(BANK_ODB),$(BANK_SPARE_CELLS),tests/cases/spare_group_removed.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_spares_vt.log,$(call spare_check,$(TOP_FINAL),$(TOP_SPARE_CELLS),tests/cases/spare_vt_swapped.tcl))
	@$(call must_fail,$(TOP_CHECKS)/fault_room.log,$(PYTHON_EXE) scripts/spare_room.py $(TOP_FINAL_GDS) $(TOP_FINAL_DEF) --cover spare_g010)
	@$(call must_fail,$(TOP_CHECKS)/fault_vt.log,$(PYTHON_EXE) scripts/vt_share.py tests/cases/vt_share_slvt.v)
	@$(call must_fail,$(TOP_CHECKS)/fault_lock_catch.log,$(call flat_run,func,ss,scripts/lock_catch_timing.tcl,tests/cases/lock_catch_loaded.tcl))
ifneq ($(BLOCK_CELLS_LIMIT),)
	@$(call must_fail,$(TOP_CHECKS)/fault_cells.log,$(call block_cells,tests/cases/cells_added.tcl))
endif
	@$(call must_fail,$(TOP_CHECKS)/fault_ir.log,$(PYTHON_EXE) scripts/ir_drop_total.py signoff/kinsale_tsu$(LEVEL_SUFFIX).toml \
	  tests/cases/ir_drop_high.json signoff/sched_bank$(LEVEL_SUFFIX).toml $(BANK_SIGNOFF))

check-targets: check-targets-faults
	@echo "targets of the final layouts:"
	@failed=0; \
	$(MAKE) --no-print-directory top-flat-timing || failed=1; \
	$(call flat_run,func,ss,scripts/clock_insertion.tcl,) > $(TOP_CHECKS)/clock.log 2>&1 || failed=1; \
	grep -h "^CLOCK" $(TOP_CHECKS)/clock.log || failed=1; \
	$(call layout_target,$(BANK_ODB),bank_utilization,) > $(TOP_CHECKS)/utilization.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),channels,) > $(TOP_CHECKS)/channels.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),pll_halo,) > $(TOP_CHECKS)/halo.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),pll_supply,) > $(TOP_CHECKS)/pll_supply.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),lock_stub,) > $(TOP_CHECKS)/lock_stub.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),provide_pins,) > $(TOP_CHECKS)/provide_pins.log 2>&1 || failed=1; \
	$(call layout_target,$(TOP_FINAL),provide_routes,) > $(TOP_CHECKS)/provide_routes.log 2>&1 || failed=1; \
	grep -h "^TARGET" $(TOP_CHECKS)/utilization.log $(TOP_CHECKS)/channels.log $(TOP_CHECKS)/halo.log \
	  $(TOP_CHECKS)/pll_supply.log $(TOP_CHECKS)/lock_stub.log $(TOP_CHECKS)/provide_pins.log \
	  $(TOP_CHECKS)/provide_routes.log \
	  || failed=1; \
	$(call spare_check,$(BANK_ODB),$(BANK_SPARE_CELLS),) > $(TOP_CHECKS)/spares_bank.log 2>&1 || failed=1; \
	$(call spare_check,$(TOP_FINAL),$(TOP_SPARE_CELLS),) > $(TOP_CHECKS)/spares_top.log 2>&1 || failed=1; \
	$(PYTHON_EXE) scripts/spare_room.py $(BANK_FINAL_GDS) $(BANK_FINAL_DEF) > $(TOP_CHECKS)/room_bank.log 2>&1 || failed=1; \
	$(PYTHON_EXE) scripts/spare_room.py $(TOP_FINAL_GDS) $(TOP_FINAL_DEF) > $(TOP_CHECKS)/room_top.log 2>&1 || failed=1; \
	grep -h "^SPARES\|^ROOM" $(TOP_CHECKS)/spares_bank.log $(TOP_CHECKS)/spares_top.log \
	  $(TOP_CHECKS)/room_bank.log $(TOP_CHECKS)/room_top.log || failed=1; \
	$(PYTHON_EXE) scripts/vt_share.py $(TOP_BUILD)/$(TOP_NAME)_final.v $(BANK_VIEWS)/$(BANK_NAME).v \
	  > $(TOP_CHECKS)/vt.log 2>&1 || failed=1; grep -h "^TARGET" $(TOP_CHECKS)/vt.log || failed=1; \
	$(PYTHON_EXE) scripts/ir_drop_total.py signoff/kinsale_tsu$(LEVEL_SUFFIX).toml $(TOP_SIGNOFF)/report.json \
	  signoff/sched_bank$(LEVEL_SUFFIX).toml $(BANK_SIGNOFF) > $(TOP_CHECKS)/ir.log 2>&1 || failed=1; \
	grep -h "^TARGET\|did not run" $(TOP_CHECKS)/ir.log || failed=1; \
	$(call block_cells,) > $(TOP_CHECKS)/cells.log 2>&1 || failed=1; \
	grep -h "^TARGET" $(TOP_CHECKS)/cells.log || failed=1; \
	$(call flat_run,func,ss,scripts/lock_catch_timing.tcl,) > $(TOP_CHECKS)/lock_catch.log 2>&1 || failed=1; \
	grep -h "^TARGET" $(TOP_CHECKS)/lock_catch.log || failed=1; \
	if [ $$failed = 0 ]; then echo "TARGETS PASS"; else echo "TARGETS FAIL"; exit 1; fi

# The provide pins must stand in the middle third of their bank's height,
# and the check must first be seen to fail on a pin moved beside a channel.
.PHONY: top-pin-check

top-pin-check: $(TOP_PLACED)
	@$(call must_fail,$(TOP_BUILD)/pin_check_fault.log,$(call layout_target,$(TOP_PLACED),provide_pins,tests/cases/provide_pin_in_channel.tcl))
	@grep -h "misplaced" $(TOP_BUILD)/pin_check_fault.log | sed 's/^/  bad input: /'
	@$(call layout_target,$(TOP_PLACED),provide_pins,) > $(TOP_BUILD)/pin_check.log 2>&1 \
	  || { grep -h "misplaced\|^TARGET" $(TOP_BUILD)/pin_check.log; exit 1; }
	@grep -h "^TARGET" $(TOP_BUILD)/pin_check.log

# ----------------------------------------------------------------------------
# Stage checksums
# ----------------------------------------------------------------------------

# The sum of each stage's output, in the order of the flow, after the bank's
# views that synthesis and layout read. The databases hold no date or path;
# the GDS is summed with its dates cleared. With TOP_CHECKSUMS_RECORD
# (runs/NAME.checksums) the sums are compared with that record, and the
# first stage that differs is named.
TOP_CHECKSUMS        := $(TOP_BUILD)/checksums.txt
TOP_CHECKSUMS_RECORD ?= runs/$(if $(LEVEL_SUFFIX),base_23$(LEVEL_SUFFIX),base_24)_top.checksums

TOP_STAGES := $(TOP_BANK_VIEWS) \
              synth=$(TOP_NETLIST) \
              floorplan=$(TOP_RESULTS)/2_floorplan.odb \
              place=$(TOP_PLACED) \
              cts=$(TOP_CTS) \
              route=$(TOP_ROUTED) \
              eco_shift=$(TOP_ECO_SHIFT) \
              eco=$(TOP_ECO) \
              final=$(TOP_FINAL) \
              final_def=$(TOP_FINAL_DEF) \
              final_netlist=$(TOP_BUILD)/$(TOP_NAME)_final.v \
              final_spef=$(TOP_BUILD)/$(TOP_NAME)_final.spef \
              gds=$(TOP_FINAL_GDS)

# The derivative's record was written while both its modules still had the
# released names, which its sums then take back, as the bank's do.
TOP_CHECKSUMS_NAMES  ?= $(if $(filter %_21_q32_top.checksums,$(TOP_CHECKSUMS_RECORD)),$(TOP_NAME)=kinsale_tsu$(comma)$(BANK_NAME)=sched_bank)
TOP_CHECKSUMS_AS_RECORD := $(if $(TOP_CHECKSUMS_NAMES),$(TOP_BUILD)/checksums_names.txt,$(TOP_CHECKSUMS))

.PHONY: top-checksums

top-checksums: $(TOP_FINAL_GDS)
	@python3 scripts/stage_checksums.py write $(TOP_CHECKSUMS) $(TOP_STAGES)
	@echo "stage checksums of $(TOP_NAME) in $(TOP_CHECKSUMS)"
ifneq ($(TOP_CHECKSUMS_NAMES),)
	@python3 scripts/stage_checksums.py write $(TOP_CHECKSUMS_AS_RECORD) $(TOP_STAGES) --names $(TOP_CHECKSUMS_NAMES)
	@echo "the same with the names $(TOP_CHECKSUMS_NAMES) in $(TOP_CHECKSUMS_AS_RECORD)"
endif
	@if [ -n "$(TOP_CHECKSUMS_RECORD)" ]; then \
	  python3 scripts/stage_checksums.py compare $(TOP_CHECKSUMS_RECORD) $(TOP_CHECKSUMS_AS_RECORD); \
	fi

top-early: $(TOP_DEF) $(NAMED_SOURCES)
	signoff run signoff/kinsale_tsu$(LEVEL_SUFFIX).toml --early $(TOP_DEF) --out build/signoff_early_top$(LEVEL_SUFFIX) \
	  -D bank_views=$(BANK_VIEWS) -j 4

include flow/kinsale_tsu/scan_sim.mk

# Loads and delays of the lock catch's set path on the routed top, and the
# shortest loss caught that the datasheet derives from them (at most
# 0.2 ns), as in the integration notes.
.PHONY: top-lock-catch-timing

top-lock-catch-timing: $(TOP_FINAL_GDS)
	@mkdir -p $(TOP_CHECKS)
	$(call flat_run,func,ss,scripts/lock_catch_timing.tcl,) > $(TOP_CHECKS)/lock_catch_timing.log 2>&1 \
	  || { grep -h "^TARGET" $(TOP_CHECKS)/lock_catch_timing.log; exit 1; }
	@grep -E "^Cell|->|Delay =|Total capacitance|^TARGET" $(TOP_CHECKS)/lock_catch_timing.log
