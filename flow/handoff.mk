# ============================================================================
# handoff.mk                      Top views, hand-off and the whole sign-off
# ============================================================================

ifndef TOOLS_MK
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

TOP_VIEWS_DIR ?= $(TOP_BUILD)/views

lower = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# $(call top_view_libs,CORNER): the cell libraries and macro views of SS, TT
# or FF.
top_view_libs = $(call kit_libs,$(1)) $(addsuffix _$(call lower,$(1)).lib, \
  $(BANK_VIEWS)/$(BANK_NAME) views/sram_1r1w_128x64 views/cluster_pll)

.PHONY: top-views

top-views: $(TOP_VIEWS_DIR)/$(TOP_NAME).lef

# One session for each corner, each with that corner's libraries alone. The
# slow session writes the abstract, which is the target, so it runs last.
# $(call write_top_views,DATABASE,FOLDER)
define write_top_views
	@mkdir -p $(2)
	@$(foreach corner,FF TT SS, \
	  echo "views of $(TOP_NAME) at $(corner)" && \
	  VIEW_CORNER=$(call lower,$(corner)) VIEW_DIR=$(2) \
	  VIEW_LIBS="$(strip $(call top_view_libs,$(corner)))" \
	  VIEW_ODB=$(1) VIEW_SDC=$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) -threads 4 flow/kinsale_tsu/views.tcl > $(2)/$(corner).log 2>&1 \
	  || { tail -20 $(2)/$(corner).log; exit 1; } ; )
	@grep -h "worst slack" $(2)/*.log
endef

$(TOP_VIEWS_DIR)/$(TOP_NAME).lef: $(TOP_FINAL) $(TOP_SDC) flow/kinsale_tsu/views.tcl
	$(call write_top_views,$(TOP_FINAL),$(TOP_VIEWS_DIR))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The derivative's two macros carry names of their own from synthesis on
# (flow/names.mk), so that both configurations' hand-offs can stand in one
# library, and every view is handed off as sign-off judged it. The PLL and
# SRAM views are the same in both and keep their names.
HANDOFF_DIR         ?= build/handoff$(LEVEL_SUFFIX)
HANDOFF_BANK_NAME   := $(BANK_NAME)
HANDOFF_TOP_NAME    := $(TOP_NAME)
HANDOFF_TOP_GDS     ?= $(TOP_FINAL_GDS)
HANDOFF_TOP_NETLIST ?= $(TOP_BUILD)/$(TOP_NAME)_final.v
HANDOFF_TOP_DEF     ?= $(TOP_FINAL_DEF)
HANDOFF_TOP_VIEWS   ?= $(TOP_VIEWS_DIR)
HANDOFF_CORNERS     := ss tt ff

# The layout runs whose products are handed off, as named in runs/
ifeq ($(LEVEL_SUFFIX),)
HANDOFF_BANK_RUN ?= bank_20
HANDOFF_TOP_RUN  ?= top_20
HANDOFF_TITLE    := Kinsale-TSU hand-off
else
HANDOFF_BANK_RUN ?= bank$(LEVEL_SUFFIX)
HANDOFF_TOP_RUN  ?= top$(LEVEL_SUFFIX)d
HANDOFF_TITLE    := Kinsale-TSU $(CONFIG) hand-off
endif

# Module names that each view must hold where its format names a cell,
# module, macro, library or design. A Liberty library is named after its
# cell and corner. The other configuration's level names must not stand
# there.
handoff_bank_names = $(HANDOFF_BANK_NAME)
handoff_top_names  = $(HANDOFF_TOP_NAME)
handoff_both_names = $(handoff_top_names),$(handoff_bank_names)
handoff_bank_lib   = $(HANDOFF_BANK_NAME)_$(1).lib:$(HANDOFF_BANK_PATH)_$(1).lib:$(handoff_bank_names),$(HANDOFF_BANK_NAME)_$(1)
handoff_top_lib    = $(HANDOFF_TOP_NAME)_$(1).lib:$(HANDOFF_TOP_PATH)_$(1).lib:$(handoff_top_names),$(HANDOFF_TOP_NAME)_$(1)
ifeq ($(LEVEL_SUFFIX),)
HANDOFF_FOREIGN_NAMES := sched_bank_q32,kinsale_tsu_q32
else
HANDOFF_FOREIGN_NAMES := sched_bank,kinsale_tsu
endif

# Each entry is a file, its name in the hand-off and the names it must
# hold, joined by colons. Files without names are copied unchecked.
HANDOFF_TOP_PATH  := $(HANDOFF_TOP_NAME)/$(HANDOFF_TOP_NAME)
HANDOFF_BANK_PATH := $(HANDOFF_BANK_NAME)/$(HANDOFF_BANK_NAME)
HANDOFF_FILES = \
  $(HANDOFF_TOP_GDS):$(HANDOFF_TOP_PATH).gds:$(handoff_both_names) \
  $(HANDOFF_TOP_VIEWS)/$(HANDOFF_TOP_NAME).lef:$(HANDOFF_TOP_PATH).lef:$(handoff_top_names) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/$(call handoff_top_lib,$(corner))) \
  $(HANDOFF_TOP_NETLIST):$(HANDOFF_TOP_PATH).v:$(handoff_both_names) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_TOP_VIEWS)/$(HANDOFF_TOP_NAME)_$(corner).spef:$(HANDOFF_TOP_PATH)_$(corner).spef:$(handoff_both_names)) \
  $(TOP_SDC):$(HANDOFF_TOP_PATH).sdc: \
  $(HANDOFF_DIR)/modes/$(HANDOFF_TOP_NAME)_func.sdc:$(HANDOFF_TOP_PATH)_func.sdc: \
  $(HANDOFF_DIR)/modes/$(HANDOFF_TOP_NAME)_shift.sdc:$(HANDOFF_TOP_PATH)_shift.sdc: \
  $(HANDOFF_DIR)/modes/kinsale_tsu_spares.txt:$(HANDOFF_TOP_PATH)_spares.txt:$(handoff_top_names) \
  $(BANK_GDS):$(HANDOFF_BANK_PATH).gds:$(handoff_bank_names) \
  $(BANK_VIEWS)/$(HANDOFF_BANK_NAME).lef:$(HANDOFF_BANK_PATH).lef:$(handoff_bank_names) \
  $(foreach corner,$(HANDOFF_CORNERS),$(BANK_VIEWS)/$(call handoff_bank_lib,$(corner))) \
  $(BANK_VIEWS)/$(HANDOFF_BANK_NAME).v:$(HANDOFF_BANK_PATH).v:$(handoff_bank_names) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(BANK_VIEWS)/$(HANDOFF_BANK_NAME)_$(corner).spef:$(HANDOFF_BANK_PATH)_$(corner).spef:$(handoff_bank_names)) \
  $(BANK_SDC):$(HANDOFF_BANK_PATH).sdc: \
  $(HANDOFF_DIR)/modes/$(HANDOFF_BANK_NAME)_func.sdc:$(HANDOFF_BANK_PATH)_func.sdc: \
  $(HANDOFF_DIR)/modes/$(HANDOFF_BANK_NAME)_shift.sdc:$(HANDOFF_BANK_PATH)_shift.sdc: \
  $(HANDOFF_DIR)/modes/sched_bank_spares.txt:$(HANDOFF_BANK_PATH)_spares.txt:$(handoff_bank_names) \
  $(foreach file,$(PLL_VIEWS),$(file):cluster_pll/$(notdir $(file)):) \
  $(foreach file,$(SRAM_VIEWS),$(file):sram_1r1w_128x64/$(notdir $(file)):)

.PHONY: handoff

# Takes the products as they stand and builds none of them, so that a
# missing or empty one stops the hand-off rather than a long rebuild. Both
# GDS files must draw every kit cell as the kit does and the bank alike.
# Each level's SDC covers both modes and takes the mode from SIGNOFF_MODE.
# A short file for each mode sets it and reads the level's SDC beside it.
# Each level's list of spare cells by kind and place comes from its final
# DEF.
handoff_mode_sdc = { echo "\# $(1)_$(2).sdc, written by make handoff: the $(2) mode of $(1)"; \
  echo "set ::env(SIGNOFF_MODE) $(2)"; \
  echo "source [file join [file dirname [info script]] $(1).sdc]"; } > $(HANDOFF_DIR)/modes/$(1)_$(2).sdc

# The run that made a hand-off file, from the folder it goes to
handoff_run = case $(1) in $(HANDOFF_TOP_NAME)/*) echo $(HANDOFF_TOP_RUN) ;; \
  $(HANDOFF_BANK_NAME)/*) echo $(HANDOFF_BANK_RUN) ;; *) echo "views/ (committed)" ;; esac

# A view is copied as it stands, and a view with names is then checked to
# hold them and none of the other configuration's.
# $(call handoff_copy,SOURCE,FILE,NAMES)
handoff_copy = cp $(1) $(2) && { [ -z "$(3)" ] \
  || python3 scripts/handoff_names.py $(2) $(3) --foreign $(HANDOFF_FOREIGN_NAMES); }

handoff:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/modes
	@$(foreach level,$(HANDOFF_TOP_NAME) $(HANDOFF_BANK_NAME),$(foreach mode,func shift,$(call handoff_mode_sdc,$(level),$(mode)) && )) true
	@python3 scripts/spare_list.py $(HANDOFF_TOP_DEF) > $(HANDOFF_DIR)/modes/kinsale_tsu_spares.txt
	@python3 scripts/spare_list.py $(BANK_FINAL_DEF) > $(HANDOFF_DIR)/modes/sched_bank_spares.txt
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  test -s $${entry%%:*} || { echo "hand-off: missing or empty: $${entry%%:*}"; missing=1; }; \
	done; \
	test $$missing = 0
	@for entry in $(HANDOFF_FILES); do \
	  fields=$${entry#*:}; file=$(HANDOFF_DIR)/$${fields%%:*}; \
	  mkdir -p $$(dirname $$file) && { $(call handoff_copy,$${entry%%:*},$$file,$${fields#*:}); } || exit 1; \
	done
	@$(PYTHON_EXE) scripts/handoff_layout.py $(addprefix --kit ,$(KIT_GDS)) $(HANDOFF_DIR)/$(HANDOFF_TOP_PATH).gds \
	  $(HANDOFF_DIR)/$(HANDOFF_BANK_PATH).gds > $(HANDOFF_DIR)/modes/layout.log 2>&1 \
	  || { grep -E "^(  |LAYOUT)" $(HANDOFF_DIR)/modes/layout.log | head -20; exit 1; }
	@grep "^LAYOUT" $(HANDOFF_DIR)/modes/layout.log
	@commit=$$(git describe --always --dirty); \
	{ echo "$(HANDOFF_TITLE) of commit $$commit"; echo; \
	  printf '%-44s %-20s %12s  %s\n' file run bytes sha256; \
	  for entry in $(HANDOFF_FILES); do \
	    fields=$${entry#*:}; file=$${fields%%:*}; \
	    printf '%-44s %-20s %12s  %s\n' $$file "$$($(call handoff_run,$$file))" \
	      $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	  done; } > $(HANDOFF_DIR)/MANIFEST
	@{ $(handoff_notes) } > $(HANDOFF_DIR)/NOTES
	@rm -rf $(HANDOFF_DIR)/modes
	@echo "hand-off of $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in MANIFEST"

# Notes on the clocks of each configuration's hand-off
handoff_budgets = echo "Port budgets stay in absolute time: 400 ps on the cluster links, 450 ps"; \
  echo "on the provide links, 550 ps on the declaration link and 4.5 ns on the"; \
  echo "register port."
handoff_scan_in = echo "In func, setup from scan_in is not timed, since scan_en at 0 holds every"; \
  echo "scan flop on its D input. Its hold is timed in both modes."

ifeq ($(LEVEL_SUFFIX),)
handoff_notes = echo "Kinsale-TSU: clock grade of this hand-off"; echo; \
  echo "The block is constrained and signed off with clk_core at 909 ps (1.1 GHz),"; \
  echo "in the func mode of each level's SDC, and scan shift runs at 100 MHz. It"; \
  echo "runs at 1.0 GHz with the PLL at DIV 10 (PLL_DIV's reset value) or at"; \
  echo "1.1 GHz with DIV 11 written before ENABLE, on the 100 MHz reference."; \
  $(handoff_budgets); echo; \
  echo "The top's SDC constrains clk_ref at its own 10 ns, because the workload's"; \
  echo "power is signed off with the PLL at DIV 11 on the 100 MHz reference."; echo; \
  $(handoff_scan_in);
else
handoff_notes = echo "Kinsale-TSU $(CONFIG): the $(QUEUES)-queue derivative"; echo; \
  echo "Each bank holds $(QUEUES) queues, so a queue head waits for at most $$(($(QUEUES) - 1)) other"; \
  echo "dispatches of its bank. Each queue macro (fakeram_256x64) has $$(($(QUEUES) * 7)) of its"; \
  echo "256 rows in use, and the top keeps the occupancy of $$(($(QUEUES) * 8)) queues. Ports,"; \
  echo "registers and function are those of the released design."; echo; \
  echo "The two macros are named $(HANDOFF_BANK_NAME) and $(HANDOFF_TOP_NAME) in the netlist,"; \
  echo "LEF, Liberty, GDS and SPEF, so that they can stand in one library beside"; \
  echo "the released sched_bank and kinsale_tsu. The PLL (cluster_pll) and the SRAM"; \
  echo "macros (sram_1r1w_128x64, and fakeram_256x64 inside the bank) keep their"; \
  echo "names and are the same as in the released hand-off."; echo; \
  echo "The block is constrained with clk_core at 909 ps (1.1 GHz) in the func"; \
  echo "mode of each level's SDC, which the PLL gives at DIV 11 on the 100 MHz"; \
  echo "reference. It runs at 1.0 GHz with DIV 10 (PLL_DIV's reset value), and"; \
  echo "scan shift runs at 100 MHz."; \
  $(handoff_budgets); echo; \
  echo "The top's SDC constrains clk_ref at its own 10 ns, because the workload's"; \
  echo "power is signed off with the PLL at DIV 11 on the 100 MHz reference."; \
  echo "It also sets ::kinsale_ready_margin and ::kinsale_input_margin, which hold"; \
  echo "prov*_ready 30 ps and the declaration and provide inputs 20 ps inside their"; \
  echo "shares only where ::kinsale_layout is set, as the block's own routed repair"; \
  echo "does; every other session times the shares themselves."; echo; \
  $(handoff_scan_in);
endif

# ----------------------------------------------------------------------------
# Both configurations in one library
# ----------------------------------------------------------------------------

# Both hand-offs loaded together, as chip integration will load them: every
# LEF and Liberty file in one OpenROAD session, and both top GDS files in one
# KLayout layout. A name that both define must have the same content in
# both, as the PLL, the SRAM macros and the kit's cells do, and every kit
# cell must hold the kit's shapes alone. The check must first fail on the
# derivative's hand-off with its abstracts and timing views under the
# released names, and on a top GDS with one kit cell drawn twice.
LIBRARY_HANDOFFS  ?= build/handoff build/handoff_q32
LIBRARY_CHECK_OUT ?= build/handoff_library
LIBRARY_RELEASED  ?= $(LIBRARY_CHECK_OUT)/handoff_q32_released_names
TECH_LEF          := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# $(call library_check,HAND-OFFS,LOG): PASS or FAIL as the last line
library_check = failed=0; \
  HANDOFF_DIRS="$(1)" TECH_LEF=$(TECH_LEF) openroad -no_splash -exit scripts/handoff_library.tcl \
    > $(2)_library.log 2>&1 || failed=1; \
  grep -hE "^(LIBRARY|LEF masters|Liberty cells|  clash)" $(2)_library.log || failed=1; \
  $(PYTHON_EXE) scripts/handoff_layout.py $(addprefix --kit ,$(KIT_GDS)) \
    $(addsuffix /kinsale_tsu*/kinsale_tsu*.gds,$(1)) > $(2)_layout.log 2>&1 || failed=1; \
  grep -hE "^(LAYOUT|  clash|  kit cell|  doubled)" $(2)_layout.log | head -12 || failed=1; \
  if [ $$failed = 0 ]; then echo "HANDOFF LIBRARY PASS: $(1)"; else echo "HANDOFF LIBRARY FAIL: $(1)"; exit 1; fi

.PHONY: handoff-library-check handoff-library-check-fault handoff-names-fault handoff-layout-fault

handoff-library-check: handoff-names-fault handoff-library-check-fault handoff-layout-fault
	@echo "both configurations' hand-offs:"
	@$(call library_check,$(LIBRARY_HANDOFFS),$(LIBRARY_CHECK_OUT)/both)

# The name check must fail on an abstract that holds the bank's name only
# inside a longer macro name and as a pin.
handoff-names-fault:
	@mkdir -p $(LIBRARY_CHECK_OUT)
	@echo "names of tests/cases/lef_without_bank_macro.lef, which must fail:"
	@if python3 scripts/handoff_names.py tests/cases/lef_without_bank_macro.lef sched_bank \
	      > $(LIBRARY_CHECK_OUT)/names_fault.log 2>&1; then \
	  echo "the name check passed an abstract without the bank's macro"; exit 1; \
	fi
	@sed 's/^/  /' $(LIBRARY_CHECK_OUT)/names_fault.log

# A copy of the derivative's hand-off whose abstracts and timing views name
# its macros as the released ones do.
handoff-library-check-fault:
	@rm -rf $(LIBRARY_RELEASED) && mkdir -p $(LIBRARY_CHECK_OUT)
	@cp -r $(lastword $(LIBRARY_HANDOFFS)) $(LIBRARY_RELEASED)
	@for view in $(LIBRARY_RELEASED)/*_q32/*.lef $(LIBRARY_RELEASED)/*_q32/*.lib; do \
	  sed -i -E 's/\b(sched_bank|kinsale_tsu)_q32/\1/g' $$view; \
	done
	@echo "the released hand-off beside the derivative's under the released names, which must fail:"
	@if ( $(call library_check,$(firstword $(LIBRARY_HANDOFFS)) $(LIBRARY_RELEASED),$(LIBRARY_CHECK_OUT)/released_names) ) \
	    > $(LIBRARY_CHECK_OUT)/released_names.log; then \
	  cat $(LIBRARY_CHECK_OUT)/released_names.log; echo "the check passed two hand-offs that define one name twice"; exit 1; \
	fi
	@sed 's/^/  /' $(LIBRARY_CHECK_OUT)/released_names.log

# A copy of the derivative's top GDS in which one kit cell holds its shapes
# twice, as the flow's merge left 2.1's.
LIBRARY_DOUBLED_GDS := $(LIBRARY_CHECK_OUT)/top_kit_cell_doubled.gds

handoff-layout-fault:
	@mkdir -p $(LIBRARY_CHECK_OUT)
	@$(PYTHON_EXE) tests/cases/gds_kit_cell_doubled.py $(lastword $(LIBRARY_HANDOFFS))/kinsale_tsu_q32/kinsale_tsu_q32.gds \
	  $(LIBRARY_DOUBLED_GDS) INVx1_ASAP7_75t_R
	@echo "layout of $(LIBRARY_DOUBLED_GDS), which must fail:"
	@if $(PYTHON_EXE) scripts/handoff_layout.py $(addprefix --kit ,$(KIT_GDS)) $(LIBRARY_DOUBLED_GDS) \
	    > $(LIBRARY_CHECK_OUT)/doubled.log 2>&1; then \
	  cat $(LIBRARY_CHECK_OUT)/doubled.log; echo "the check passed a kit cell drawn twice"; exit 1; \
	fi
	@grep -E "^(  kit cell|LAYOUT)" $(LIBRARY_CHECK_OUT)/doubled.log | sed 's/^/  /'

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both levels from nothing to GDS, each level's whole
# sign-off one after the other, the project's own checks and the hand-off.
# A failed step does not stop the run, but the steps that need its product
# are not run, and the run fails if any step did not pass. SIGNOFF_FRESH=0
# keeps what is built already.
SIGNOFF_FRESH ?= 1
SIGNOFF_LOGS  ?= build/signoff_all$(LEVEL_SUFFIX)
SIGNOFF_BUILT  = $(BANK_BUILD) $(TOP_BUILD) $(BANK_SIGNOFF_OUT) $(TOP_SIGNOFF) \
                 $(BENCH_DIR) $(HANDOFF_DIR)

.PHONY: signoff

signoff:
ifeq ($(SIGNOFF_FRESH),1)
	rm -rf $(SIGNOFF_BUILT)
endif
	+@bash scripts/signoff_all.sh $(SIGNOFF_LOGS)

# ----------------------------------------------------------------------------
# DRC draws
# ----------------------------------------------------------------------------

# Sign-off's DRC checks a draw of windows of the die. Each seed in
# DRC_SEEDS draws another set, in its own folder, so that several run side
# by side (make -j); make drc-windows then counts the windows with cells
# that the draws of each level have covered together, and the placed cells
# of the final layout that lie in some drawn window.
DRC_SEEDS ?= 1 2 3 4
DRC_OUT   ?= build/drc$(LEVEL_SUFFIX)
DRC_JOBS  ?= 2
DRC_DRAWS := $(foreach seed,$(DRC_SEEDS),drc-bank-$(seed) drc-top-$(seed))

.PHONY: drc-draws drc-windows $(DRC_DRAWS)

drc-draws: $(DRC_DRAWS)

$(filter drc-bank-%,$(DRC_DRAWS)): drc-bank-%:
	@mkdir -p $(DRC_OUT)
	@signoff run signoff/sched_bank$(LEVEL_SUFFIX).toml --only drc --seed $* -j $(DRC_JOBS) --out $(DRC_OUT)/bank_$* \
	  > $(DRC_OUT)/bank_$*.log 2>&1; tail -1 $(DRC_OUT)/bank_$*.log

$(filter drc-top-%,$(DRC_DRAWS)): drc-top-%:
	@mkdir -p $(DRC_OUT)
	@signoff run signoff/kinsale_tsu$(LEVEL_SUFFIX).toml --only drc --seed $* -j $(DRC_JOBS) --out $(DRC_OUT)/top_$* \
	  -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS) -D bank_report=$(BANK_SIGNOFF) \
	  > $(DRC_OUT)/top_$*.log 2>&1; tail -1 $(DRC_OUT)/top_$*.log

drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py --def $(BANK_FINAL_DEF) $(wildcard $(DRC_OUT)/bank_*/) \
	  | grep "^WINDOWS" | sed 's/^/bank: /'
	@$(PYTHON_EXE) scripts/drc_windows.py --def $(TOP_FINAL_DEF) $(wildcard $(DRC_OUT)/top_*/) \
	  | grep "^WINDOWS" | sed 's/^/top: /'

# What the top's windows that no draw took hold: cells, signal wire by
# layer and macro edges. The count must first fail on a DEF that has no
# COMPONENTS section.
DRC_UNDRAWN_FAULT := tests/cases/def_without_components.def

.PHONY: drc-undrawn

drc-undrawn:
	@echo "windows of $(DRC_UNDRAWN_FAULT), which must fail:"
	@if $(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_UNDRAWN_FAULT) --contents $(wildcard $(DRC_OUT)/top_*/) \
	      > $(DRC_OUT)/undrawn_fault.log 2>&1; then \
	  echo "the count passed a DEF without components"; exit 1; \
	fi
	@grep -q "^WINDOWS FAIL: the DEF has no COMPONENTS section" $(DRC_OUT)/undrawn_fault.log \
	  || { cat $(DRC_OUT)/undrawn_fault.log; exit 1; }
	@sed 's/^/  /' $(DRC_OUT)/undrawn_fault.log
	@set -o pipefail; $(PYTHON_EXE) scripts/drc_windows.py --def $(TOP_FINAL_DEF) --contents $(addprefix --lef ,$(TOP_MACRO_LEFS)) \
	  $(wildcard $(DRC_OUT)/top_*/) | grep -E "^(WINDOWS|UNDRAWN|CONTENTS)"
