# ============================================================================
# bank.mk                         Bank synthesis, layout and checks
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

BANK_CONFIG  := flow/sched_bank$(LEVEL_SUFFIX)/config.mk
BANK_SDC     ?= constraints/sched_bank.sdc
BANK_BUILD   ?= build/sched_bank$(LEVEL_SUFFIX)
BANK_RESULTS := $(BANK_BUILD)/results/asap7/sched_bank/base
BANK_LOGS    := $(BANK_BUILD)/logs/asap7/sched_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/sched_bank/base

BANK_SOURCES ?= $(CONFIG_PKG) rtl/kinsale_pkg.sv rtl/clock_gate.sv rtl/queue_sram.sv \
                $(sort $(wildcard rtl/bank_*.sv)) $(BANK_RTL)

BANK_MACRO_LIB := $(KIT_LIB)/fakeram_256x64.lib
BANK_MACRO_LEF := $(KIT_DIR)/lef/fakeram_256x64.lef
BANK_FLOORPLAN_HOOKS := $(BANK_CONFIG) flow/common/scan.tcl \
  $(addprefix flow/sched_bank/,macro_place.tcl pins.tcl floorplan_post.tcl \
    tapcell.tcl pdn.tcl pdn_post.tcl top_tracks.tcl fastroute.tcl)
BANK_PLACE_HOOKS := $(BANK_CONFIG) flow/sched_bank/pins.tcl flow/sched_bank/place_scan.tcl \
  flow/common/scan.tcl flow/common/place_checks.tcl

BANK_NETLIST := $(BANK_BUILD)/synth/$(BANK_NAME).v
BANK_PLACED  := $(BANK_RESULTS)/3_place.odb
BANK_DEF     := $(BANK_BUILD)/$(BANK_NAME)_placed.def

.PHONY: bank-synth bank-floorplan bank-place bank-estimates bank-equiv bank-early \
        check-floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The port qualifier needs a flop with an asynchronous clear, which the
# common list bars.
$(BANK_NETLIST): SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

bank-synth: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_SOURCES) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(BANK_NAME),$(BANK_SOURCES),$(BANK_SDC),$(BANK_MACRO_LIB),$(BANK_MACRO_LEF),$(BANK_BUILD)/synth)
	@test "$$($(call synth_sdc_warnings,$(BANK_BUILD)/synth))" = 0 \
	  || { echo "bank: constraints that synthesis could not apply"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, macros, taps, grid and scan swap
# ----------------------------------------------------------------------------

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_NETLIST) $(BANK_FLOORPLAN_HOOKS)
	@mkdir -p $(BANK_RESULTS)
	@cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	@cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-1_synth do-floorplan,$(BANK_BUILD)/floorplan.log)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The flow stops here on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin.
bank-place: $(BANK_DEF)
	@tclsh flow/common/flow_gate.tcl $(BANK_REPORTS) \
	  $$($(call layout_sdc_warnings,$(BANK_LOGS)/*.log))

$(BANK_PLACED): $(BANK_RESULTS)/2_floorplan.odb $(BANK_PLACE_HOOKS)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-place,$(BANK_BUILD)/place.log)
	@grep -E "^(tns|wns|worst slack)" $(BANK_REPORTS)/3_detailed_place.rpt

$(BANK_DEF): $(BANK_PLACED) flow/common/save_image.tcl flow/common/report_paths.tcl
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) 3_place.odb.def 3_place.odb.v,$(BANK_BUILD)/def.log)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) PATHS_STAGE=3_place \
	  RUN_SCRIPT=$(abspath flow/common/report_paths.tcl) RUN_LOG_NAME_STEM=3_paths run,$(BANK_BUILD)/paths.log)
	@head -4 $(BANK_REPORTS)/3_place_paths.rpt
	@cp $(BANK_RESULTS)/3_place.odb.def $@
	@cp $(BANK_RESULTS)/3_place.odb.v $(BANK_BUILD)/$(BANK_NAME)_placed.v
	@QT_QPA_PLATFORM=offscreen DEF=$@ IMAGE=$(BANK_BUILD)/$(BANK_NAME)_placed.png \
	  openroad -no_splash -exit flow/common/save_image.tcl > $(BANK_BUILD)/image.log 2>&1

# Supply drop and a trial global route of the placed bank, as estimates
# ahead of the clock tree; the log holds the figures.
bank-estimates: $(BANK_PLACED)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) \
	  RUN_SCRIPT=$(abspath flow/common/estimates.tcl) RUN_LOG_NAME_STEM=3_estimates run,$(BANK_BUILD)/estimates.log)
	@grep -E "Net  |Percentage|GRT-90(10|11)|^(M[1-6]|Total) |worst slack|tns" $(BANK_BUILD)/estimates.log

# Failing setup endpoints of the placed bank with placement wires and ideal
# clocks, sorted into classes by cause.
.PHONY: bank-place-classes

bank-place-classes: $(BANK_PLACED)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) STA_LEVEL=placed STA_CHECK=setup \
	  FLAT_MODE=func FLAT_CORNER=ss STA_OUT=$(abspath $(BANK_BUILD))/place_endpoints.txt \
	  RUN_SCRIPT=$(abspath scripts/sta_endpoints.tcl) RUN_LOG_NAME_STEM=3_endpoints run,$(BANK_BUILD)/place_endpoints.log)
	@python3 scripts/endpoint_classes.py $(BANK_BUILD)/place_endpoints.txt | tee $(BANK_BUILD)/place_classes.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

BANK_CTS_HOOKS   := $(BANK_CONFIG) $(BANK_SDC) flow/sched_bank/cts_pre.tcl flow/sched_bank/cts_post.tcl \
                    flow/common/spares.tcl flow/common/spares.mk
BANK_ROUTE_HOOKS := $(BANK_CONFIG) flow/sched_bank/fastroute.tcl
BANK_CTS         := $(BANK_RESULTS)/4_cts.odb
BANK_ROUTED      := $(BANK_RESULTS)/5_route.odb
BANK_FINAL       := $(BANK_RESULTS)/6_final.odb
BANK_FINAL_DEF   := $(BANK_BUILD)/$(BANK_NAME)_final.def
BANK_FINAL_GDS   := $(BANK_BUILD)/$(BANK_NAME)_final.gds
PYTHON_EXE       ?= python3

.PHONY: bank-cts bank-route bank-gds

bank-cts: $(BANK_CTS)

$(BANK_CTS): $(BANK_PLACED) $(BANK_CTS_HOOKS)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-cts,$(BANK_BUILD)/cts.log)
	@grep -E "FLW-092|^(Clock|Latency|Skew)|worst slack|^tns" $(BANK_BUILD)/cts.log | tail -12

bank-route: $(BANK_ROUTED)

$(BANK_ROUTED): $(BANK_CTS) $(BANK_ROUTE_HOOKS)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-route,$(BANK_BUILD)/route.log)
	@grep -E "GRT-9010|Total wire length|DRT-0199|violations" $(BANK_BUILD)/route.log | tail -6

# Fill, the final database, DEF, netlist and extraction, then the GDS. The
# stream puts port shapes on the pin datatype alone, so they are copied to
# drawn metal where the routing does not cover them already.
bank-gds: $(BANK_FINAL_GDS)

$(BANK_FINAL): $(BANK_ROUTED)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-finish,$(BANK_BUILD)/finish.log)

$(BANK_FINAL_GDS): $(BANK_FINAL) flow/common/gds_pins.py
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) do-gds,$(BANK_BUILD)/gds.log)
	@cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL_DEF)
	@cp $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/$(BANK_NAME)_final.v
	@$(PYTHON_EXE) flow/common/gds_pins.py $(BANK_RESULTS)/6_final.gds $@

# Picture of the routed bank, cut to 48 colours to keep it small.
BANK_IMAGE := $(BANK_BUILD)/$(BANK_NAME)_final.png

.PHONY: bank-image

bank-image: $(BANK_IMAGE)

$(BANK_IMAGE): $(BANK_FINAL_GDS) flow/common/save_image.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$(BANK_FINAL_DEF) WIRES=1 IMAGE=$(BANK_BUILD)/image_full.png \
	  openroad -no_splash -exit flow/common/save_image.tcl > $(BANK_BUILD)/image.log 2>&1
	@convert $(BANK_BUILD)/image_full.png -colors 48 PNG8:$@

# The copy for the run records
runs/bank$(LEVEL_SUFFIX)_layout.png: $(BANK_IMAGE)
	@cp $(BANK_IMAGE) $@

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# $(call kit_libs,CORNER): the cell libraries of every Vt at SS, TT or FF.
kit_libs = $(foreach vt,R L SL, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

BANK_VIEWS_DIR := $(BANK_BUILD)/views

.PHONY: bank-views

bank-views: $(BANK_VIEWS_DIR)/$(BANK_NAME).lef

# One session for each corner, each with that corner's libraries alone.
$(BANK_VIEWS_DIR)/$(BANK_NAME).lef: $(BANK_FINAL) $(BANK_SDC) flow/sched_bank/views.tcl
	@mkdir -p $(BANK_VIEWS_DIR)
	@$(foreach corner,SS TT FF, \
	  echo "views of $(BANK_NAME) at $(corner)" && \
	  VIEW_CORNER=$(shell echo $(corner) | tr A-Z a-z) VIEW_DIR=$(BANK_VIEWS_DIR) \
	  VIEW_LIBS="$(strip $(call kit_libs,$(corner)) $(BANK_MACRO_LIB))" \
	  VIEW_ODB=$(BANK_FINAL) VIEW_SDC=$(BANK_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) flow/sched_bank/views.tcl > $(BANK_VIEWS_DIR)/$(corner).log 2>&1 \
	  || { tail -20 $(BANK_VIEWS_DIR)/$(corner).log; exit 1; } ; )
	@cp $(BANK_RESULTS)/6_final.v $(BANK_VIEWS_DIR)/$(BANK_NAME).v
	@grep -h "worst slack" $(BANK_VIEWS_DIR)/*.log

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# The routed netlist shifts a stream through all four chains. The kit's
# models come in RVT alone, so a copy of the netlist names every cell RVT.
KIT_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

SCAN_NETLIST ?= $(BANK_VIEWS_DIR)/$(BANK_NAME).v
SCAN_WORK    ?= $(BANK_BUILD)/scan_sim

.PHONY: bank-scan-sim bank-scan-sim-fault scan-sim-run

bank-scan-sim: $(BANK_VIEWS_DIR)/$(BANK_NAME).lef
	@$(MAKE) --no-print-directory scan-sim-run SCAN_NETLIST=$(SCAN_NETLIST) SCAN_WORK=$(SCAN_WORK)

scan-sim-run:
	@mkdir -p $(SCAN_WORK)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_WORK)/chains.f
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) > $(SCAN_WORK)/netlist.v
	$(call simulate,scan_shift_tb,$(SIM_GATE_OPTIONS) -f $(SCAN_WORK)/chains.f \
	  scripts/scan_shift_tb.sv $(SCAN_WORK)/netlist.v views/fakeram_256x64.v $(KIT_MODELS),,1,$(SCAN_WORK)/sim.log)
	@grep -E "^chain|scan_bits_checked" $(SCAN_WORK)/sim.log
	@echo "scan flush passed: $(SCAN_NETLIST)"

# The flush must fail on a copy with one scan enable tied low.
bank-scan-sim-fault: $(BANK_VIEWS_DIR)/$(BANK_NAME).lef
	@mkdir -p $(SCAN_WORK)_fault
	@python3 tests/cases/scan_enable_cut.py $(SCAN_NETLIST) $(SCAN_WORK)_fault/cut.v
	@if $(MAKE) --no-print-directory scan-sim-run SCAN_NETLIST=$(SCAN_WORK)_fault/cut.v \
	      SCAN_WORK=$(SCAN_WORK)_fault > $(SCAN_WORK)_fault/run.log 2>&1; then \
	  echo "scan flush passed on a netlist with a cut scan enable"; exit 1; \
	fi
	@grep -m1 "bits wrong" $(SCAN_WORK)_fault/sim.log
	@echo "scan flush failed on the cut netlist, as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run on the routed bank, in a folder of its own so that it never
# shares one with another run.
BANK_SIGNOFF_OUT ?= build/signoff_bank$(LEVEL_SUFFIX)

# Flags of both levels' whole runs, such as --release
SIGNOFF_FLAGS ?=

.PHONY: bank-signoff

bank-signoff: $(BANK_FINAL_GDS) $(BANK_VIEWS_DIR)/$(BANK_NAME).lef $(NAMED_SOURCES)
	signoff run signoff/sched_bank$(LEVEL_SUFFIX).toml -j 8 --out $(BANK_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bank-equiv: $(BANK_DEF)
	$(call prove_equal,$(BANK_NAME),$(BANK_SOURCES),$(BANK_BUILD)/$(BANK_NAME)_placed.v,$(BANK_BUILD)/synth/stages,$(BANK_BUILD)/equivalence,$(BANK_MACRO_LIB),clk_core,{scan_en: 0},scan_out,)

# The proof must fail on a copy of the placed netlist with one gate changed.
BANK_SWAPPED := $(BANK_BUILD)/$(BANK_NAME)_swapped.v

.PHONY: bank-equiv-fault bank-equiv-swapped

bank-equiv-fault: $(BANK_DEF)
	@tclsh tests/cases/netlist_gate_swap.tcl $(BANK_BUILD)/$(BANK_NAME)_placed.v $(BANK_SWAPPED) dequeue_valid_q
	@$(MAKE) --no-print-directory bank-equiv-swapped 2>&1 | grep -v "^make\[" || true
	@test "$$(cat $(BANK_BUILD)/equivalence_fault/result)" = different \
	  || { echo "bank: the proof did not find the changed gate"; exit 1; }
	@echo "bank: the proof failed on the changed netlist, as it must"

bank-equiv-swapped:
	$(call prove_equal,$(BANK_NAME),$(BANK_SOURCES),$(BANK_SWAPPED),$(BANK_BUILD)/synth/stages,$(BANK_BUILD)/equivalence_fault,$(BANK_MACRO_LIB),clk_core,{scan_en: 0},scan_out,)

bank-early: $(BANK_DEF) $(NAMED_SOURCES)
	signoff run signoff/sched_bank$(LEVEL_SUFFIX).toml --early $(BANK_DEF) --out build/signoff_early_bank$(LEVEL_SUFFIX) -j 4

# The check must first be seen to fail on a floorplan that breaks its rules.
bank_floorplan_check = DEF=$(1) CONFIG=$(BANK_CONFIG) \
  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl 2>&1 | grep -E "^(  |FLOORPLAN)"

check-floorplan: $(BANK_DEF)
	@echo "floorplan check on tests/cases/bad_floorplan.def, which must fail:"
	@$(call bank_floorplan_check,tests/cases/bad_floorplan.def) | tail -1 | grep "FLOORPLAN FAIL"
	@echo "floorplan check on $(BANK_DEF):"
	@$(call bank_floorplan_check,$(BANK_DEF)) | tee $(BANK_BUILD)/check_floorplan.log
	@grep -q "FLOORPLAN PASS" $(BANK_BUILD)/check_floorplan.log

# ----------------------------------------------------------------------------
# Stage checksums
# ----------------------------------------------------------------------------

# The sum of each stage's output, in the order of the flow. The databases
# hold no date or path; the GDS is summed with its dates cleared. With
# BANK_CHECKSUMS_RECORD (runs/NAME.checksums) the sums are compared with
# that record, and the first stage that differs is named.
BANK_CHECKSUMS        := $(BANK_BUILD)/checksums.txt
BANK_CHECKSUMS_RECORD ?= runs/base_$(if $(LEVEL_SUFFIX),21$(LEVEL_SUFFIX),20)_bank.checksums

BANK_STAGES := synth=$(BANK_NETLIST) \
               floorplan=$(BANK_RESULTS)/2_floorplan.odb \
               place=$(BANK_PLACED) \
               cts=$(BANK_CTS) \
               route=$(BANK_ROUTED) \
               final=$(BANK_FINAL) \
               final_def=$(BANK_FINAL_DEF) \
               final_netlist=$(BANK_BUILD)/$(BANK_NAME)_final.v \
               final_spef=$(BANK_RESULTS)/6_final.spef \
               gds=$(BANK_FINAL_GDS) \
               view_lef=$(BANK_VIEWS_DIR)/$(BANK_NAME).lef \
               $(foreach corner,ss tt ff,view_lib_$(corner)=$(BANK_VIEWS_DIR)/$(BANK_NAME)_$(corner).lib) \
               $(foreach corner,ss tt ff,view_spef_$(corner)=$(BANK_VIEWS_DIR)/$(BANK_NAME)_$(corner).spef) \
               view_netlist=$(BANK_VIEWS_DIR)/$(BANK_NAME).v

# The derivative's record was written while its bank module still had the
# released name. Its stages are then summed a second time as they would
# read with that name (BANK_CHECKSUMS_NAMES, OLD=NEW), and those sums are
# compared with the record.
BANK_CHECKSUMS_NAMES  ?= $(if $(filter %_21_q32_bank.checksums,$(BANK_CHECKSUMS_RECORD)),$(BANK_NAME)=sched_bank)
BANK_CHECKSUMS_AS_RECORD := $(if $(BANK_CHECKSUMS_NAMES),$(BANK_BUILD)/checksums_names.txt,$(BANK_CHECKSUMS))

.PHONY: bank-checksums bank-checksums-fault bank-checksums-names-fault

bank-checksums: $(BANK_FINAL_GDS) $(BANK_VIEWS_DIR)/$(BANK_NAME).lef
	@python3 scripts/stage_checksums.py write $(BANK_CHECKSUMS) $(BANK_STAGES)
	@echo "stage checksums of $(BANK_NAME) in $(BANK_CHECKSUMS)"
ifneq ($(BANK_CHECKSUMS_NAMES),)
	@python3 scripts/stage_checksums.py write $(BANK_CHECKSUMS_AS_RECORD) $(BANK_STAGES) --names $(BANK_CHECKSUMS_NAMES)
	@echo "the same with the names $(BANK_CHECKSUMS_NAMES) in $(BANK_CHECKSUMS_AS_RECORD)"
endif
	@if [ -n "$(BANK_CHECKSUMS_RECORD)" ]; then \
	  python3 scripts/stage_checksums.py compare $(BANK_CHECKSUMS_RECORD) $(BANK_CHECKSUMS_AS_RECORD); \
	fi

# The comparison must fail on a record whose placement sum was changed, and
# name that stage.
bank-checksums-fault: bank-checksums
	@sed -E 's/^(place +)[0-9a-f]{8}/\1deadbeef/' $(BANK_CHECKSUMS) > $(BANK_BUILD)/checksums_changed.txt
	@if python3 scripts/stage_checksums.py compare $(BANK_BUILD)/checksums_changed.txt $(BANK_CHECKSUMS) \
	      > $(BANK_BUILD)/checksums_fault.log; then \
	  echo "bank: the comparison passed a record with a changed sum"; exit 1; \
	fi
	@grep -q "first stage that differs .*: place " $(BANK_BUILD)/checksums_fault.log \
	  || { cat $(BANK_BUILD)/checksums_fault.log; echo "bank: the comparison did not name the placement"; exit 1; }
	@tail -1 $(BANK_BUILD)/checksums_fault.log | sed 's/^/  bad input: /'
	@echo "bank: the comparison failed on the changed record, as it must"

# With the names put back, the comparison must still fail on a final DEF
# in which one cell stands a site further east, and name that stage.
BANK_MOVED_DEF := $(BANK_BUILD)/$(BANK_NAME)_moved.def

bank-checksums-names-fault: bank-checksums
	@test -n "$(BANK_CHECKSUMS_NAMES)" || { echo "bank: no names to put back in $(CONFIG)"; exit 1; }
	@python3 tests/cases/def_cell_moved.py $(BANK_FINAL_DEF) $(BANK_MOVED_DEF)
	@python3 scripts/stage_checksums.py write $(BANK_BUILD)/checksums_moved.txt \
	  $(subst final_def=$(BANK_FINAL_DEF),final_def=$(BANK_MOVED_DEF),$(BANK_STAGES)) --names $(BANK_CHECKSUMS_NAMES)
	@if python3 scripts/stage_checksums.py compare $(BANK_CHECKSUMS_RECORD) $(BANK_BUILD)/checksums_moved.txt \
	      > $(BANK_BUILD)/checksums_names_fault.log; then \
	  echo "bank: the comparison passed a DEF with a moved cell"; exit 1; \
	fi
	@grep -q "first stage that differs .*: final_def " $(BANK_BUILD)/checksums_names_fault.log \
	  || { cat $(BANK_BUILD)/checksums_names_fault.log; echo "bank: the comparison did not name the final DEF"; exit 1; }
	@tail -1 $(BANK_BUILD)/checksums_names_fault.log | sed 's/^/  bad input: /'
	@echo "bank: the comparison failed on the moved cell, as it must"
