# ============================================================================
# bank.mk                         Bank synthesis, layout and checks
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

BANK_CONFIG  := flow/sched_bank/config.mk
BANK_SDC     ?= constraints/sched_bank.sdc
BANK_BUILD   ?= build/sched_bank
BANK_RESULTS := $(BANK_BUILD)/results/asap7/sched_bank/base
BANK_LOGS    := $(BANK_BUILD)/logs/asap7/sched_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/sched_bank/base

BANK_SOURCES ?= rtl/kinsale_pkg.sv rtl/clock_gate.sv rtl/queue_sram.sv \
                $(sort $(wildcard rtl/bank_*.sv)) rtl/sched_bank.sv

BANK_MACRO_LIB := $(KIT_LIB)/fakeram_256x64.lib
BANK_MACRO_LEF := $(KIT_DIR)/lef/fakeram_256x64.lef
BANK_FLOORPLAN_HOOKS := $(BANK_CONFIG) flow/common/scan.tcl \
  $(addprefix flow/sched_bank/,macro_place.tcl pins.tcl floorplan_post.tcl \
    tapcell.tcl pdn.tcl pdn_post.tcl fastroute.tcl)
BANK_PLACE_HOOKS := $(BANK_CONFIG) flow/sched_bank/pins.tcl flow/common/place_checks.tcl

BANK_NETLIST := $(BANK_BUILD)/synth/sched_bank.v
BANK_PLACED  := $(BANK_RESULTS)/3_place.odb
BANK_DEF     := $(BANK_BUILD)/sched_bank_placed.def

.PHONY: bank-synth bank-floorplan bank-place bank-estimates bank-equiv bank-early \
        check-floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

bank-synth: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_SOURCES) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,sched_bank,$(BANK_SOURCES),$(BANK_SDC),$(BANK_MACRO_LIB),$(BANK_MACRO_LEF),$(BANK_BUILD)/synth)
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
	$(call layout,$(BANK_CONFIG),4,WORK_HOME=$(abspath $(BANK_BUILD)) do-1_synth do-floorplan,$(BANK_BUILD)/floorplan.log)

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
	@cp $(BANK_RESULTS)/3_place.odb.v $(BANK_BUILD)/sched_bank_placed.v
	@QT_QPA_PLATFORM=offscreen DEF=$@ IMAGE=$(BANK_BUILD)/sched_bank_placed.png \
	  openroad -no_splash -exit flow/common/save_image.tcl > $(BANK_BUILD)/image.log 2>&1

# Supply drop and a trial global route of the placed bank, as estimates
# ahead of the clock tree; the log holds the figures.
bank-estimates: $(BANK_PLACED)
	$(call layout,$(BANK_CONFIG),8,WORK_HOME=$(abspath $(BANK_BUILD)) \
	  RUN_SCRIPT=$(abspath flow/common/estimates.tcl) RUN_LOG_NAME_STEM=3_estimates run,$(BANK_BUILD)/estimates.log)
	@grep -E "Net  |Percentage|GRT-90(10|11)|^(M[1-6]|Total) |worst slack|tns" $(BANK_BUILD)/estimates.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bank-equiv: $(BANK_DEF)
	$(call prove_equal,sched_bank,$(BANK_SOURCES),$(BANK_BUILD)/sched_bank_placed.v,$(BANK_BUILD)/synth/stages,$(BANK_BUILD)/equivalence,$(BANK_MACRO_LIB),clk_core,{scan_en: 0},scan_out)

bank-early: $(BANK_DEF)
	signoff run signoff/sched_bank.toml --early $(BANK_DEF) --out build/signoff_early_bank -j 4

# The check must first be seen to fail on a floorplan that breaks its rules.
bank_floorplan_check = DEF=$(1) CONFIG=$(BANK_CONFIG) \
  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl 2>&1 | grep -E "^(  |FLOORPLAN)"

check-floorplan: $(BANK_DEF)
	@echo "floorplan check on tests/cases/bad_floorplan.def, which must fail:"
	@$(call bank_floorplan_check,tests/cases/bad_floorplan.def) | tail -1 | grep "FLOORPLAN FAIL"
	@echo "floorplan check on $(BANK_DEF):"
	@$(call bank_floorplan_check,$(BANK_DEF)) | tee $(BANK_BUILD)/check_floorplan.log
	@grep -q "FLOORPLAN PASS" $(BANK_BUILD)/check_floorplan.log
