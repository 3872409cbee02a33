# ============================================================================
# top.mk                          Top-level synthesis, layout and checks
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

TOP_CONFIG  := flow/kinsale_tsu/config.mk
TOP_SDC     := constraints/kinsale_tsu.sdc
TOP_BUILD   := build/kinsale_tsu
TOP_RESULTS := $(TOP_BUILD)/results/asap7/kinsale_tsu/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/kinsale_tsu/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/kinsale_tsu/base

# Every module but the bank's own. The banks are black boxes here, taken
# from the views of their own layout.
TOP_SOURCES := rtl/kinsale_pkg.sv \
               $(filter-out rtl/kinsale_pkg.sv rtl/sched_bank.sv rtl/queue_sram.sv rtl/bank_%.sv, \
                            $(sort $(wildcard rtl/*.sv)))

BANK_VIEWS ?= build/sched_bank/views
export BANK_VIEWS

TOP_MACRO_LIBS := $(BANK_VIEWS)/sched_bank_ss.lib views/sram_1r1w_128x64_ss.lib \
                  views/cluster_pll_ss.lib
TOP_MACRO_LEFS := $(BANK_VIEWS)/sched_bank.lef views/sram_1r1w_128x64.lef \
                  views/cluster_pll.lef
TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) flow/common/scan.tcl \
  $(addprefix flow/kinsale_tsu/,floorplan_pre.tcl floorplan_post.tcl macro_place.tcl pins.tcl \
    tapcell.tcl clock_root.tcl pdn.tcl pdn_post.tcl fastroute.tcl)
TOP_PLACE_HOOKS     := $(TOP_CONFIG) flow/kinsale_tsu/pins.tcl flow/common/place_checks.tcl

TOP_NETLIST := $(TOP_BUILD)/synth/kinsale_tsu.v
TOP_PLACED  := $(TOP_RESULTS)/3_place.odb
TOP_DEF     := $(TOP_BUILD)/kinsale_tsu_placed.def

.PHONY: top-synth top-floorplan top-place top-early

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The reset and lock synchronizers need flops with an asynchronous clear,
# which the bank's list bars.
$(TOP_NETLIST): SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOP_MACRO_LIBS) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,kinsale_tsu,$(TOP_SOURCES),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_BUILD)/synth)
	@test "$$($(call synth_sdc_warnings,$(TOP_BUILD)/synth))" = 0 \
	  || { echo "top: constraints that synthesis could not apply"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and grid
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_MACRO_LEFS) $(TOP_FLOORPLAN_HOOKS)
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
	@cp $(TOP_RESULTS)/3_place.odb.v $(TOP_BUILD)/kinsale_tsu_placed.v
	@QT_QPA_PLATFORM=offscreen DEF=$@ IMAGE=$(TOP_BUILD)/kinsale_tsu_placed.png \
	  LEFS="$(TOP_MACRO_LEFS)" openroad -no_splash -exit flow/kinsale_tsu/image.tcl \
	  > $(TOP_BUILD)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: $(TOP_DEF)
	signoff run signoff/kinsale_tsu.toml --early $(TOP_DEF) --out build/signoff_early_top \
	  -D bank_views=$(BANK_VIEWS) -j 4
