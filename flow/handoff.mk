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
  $(BANK_VIEWS)/sched_bank views/sram_1r1w_128x64 views/cluster_pll)

.PHONY: top-views

top-views: $(TOP_VIEWS_DIR)/kinsale_tsu.lef

# One session for each corner, each with that corner's libraries alone. The
# slow session writes the abstract, which is the target, so it runs last.
# $(call write_top_views,DATABASE,FOLDER)
define write_top_views
	@mkdir -p $(2)
	@$(foreach corner,FF TT SS, \
	  echo "views of kinsale_tsu at $(corner)" && \
	  VIEW_CORNER=$(call lower,$(corner)) VIEW_DIR=$(2) \
	  VIEW_LIBS="$(strip $(call top_view_libs,$(corner)))" \
	  VIEW_ODB=$(1) VIEW_SDC=$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) -threads 4 flow/kinsale_tsu/views.tcl > $(2)/$(corner).log 2>&1 \
	  || { tail -20 $(2)/$(corner).log; exit 1; } ; )
	@grep -h "worst slack" $(2)/*.log
endef

$(TOP_VIEWS_DIR)/kinsale_tsu.lef: $(TOP_FINAL) $(TOP_SDC) flow/kinsale_tsu/views.tcl
	$(call write_top_views,$(TOP_FINAL),$(TOP_VIEWS_DIR))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_DIR         ?= build/handoff
HANDOFF_TOP_GDS     ?= $(TOP_FINAL_GDS)
HANDOFF_TOP_NETLIST ?= $(TOP_BUILD)/kinsale_tsu_final.v
HANDOFF_TOP_DEF     ?= $(TOP_FINAL_DEF)
HANDOFF_TOP_VIEWS   ?= $(TOP_VIEWS_DIR)
HANDOFF_CORNERS     := ss tt ff

# The layout runs whose products are handed off, as named in runs/
HANDOFF_BANK_RUN ?= bank_20
HANDOFF_TOP_RUN  ?= top_20

# Each entry is a file and its name in the hand-off, joined by a colon.
HANDOFF_FILES = \
  $(HANDOFF_TOP_GDS):kinsale_tsu/kinsale_tsu.gds \
  $(HANDOFF_TOP_VIEWS)/kinsale_tsu.lef:kinsale_tsu/kinsale_tsu.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_TOP_VIEWS)/kinsale_tsu_$(corner).lib:kinsale_tsu/kinsale_tsu_$(corner).lib) \
  $(HANDOFF_TOP_NETLIST):kinsale_tsu/kinsale_tsu.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_TOP_VIEWS)/kinsale_tsu_$(corner).spef:kinsale_tsu/kinsale_tsu_$(corner).spef) \
  $(TOP_SDC):kinsale_tsu/kinsale_tsu.sdc \
  $(HANDOFF_DIR)/modes/kinsale_tsu_func.sdc:kinsale_tsu/kinsale_tsu_func.sdc \
  $(HANDOFF_DIR)/modes/kinsale_tsu_shift.sdc:kinsale_tsu/kinsale_tsu_shift.sdc \
  $(HANDOFF_DIR)/modes/kinsale_tsu_spares.txt:kinsale_tsu/kinsale_tsu_spares.txt \
  $(BANK_GDS):sched_bank/sched_bank.gds \
  $(BANK_VIEWS)/sched_bank.lef:sched_bank/sched_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(BANK_VIEWS)/sched_bank_$(corner).lib:sched_bank/sched_bank_$(corner).lib) \
  $(BANK_VIEWS)/sched_bank.v:sched_bank/sched_bank.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(BANK_VIEWS)/sched_bank_$(corner).spef:sched_bank/sched_bank_$(corner).spef) \
  $(BANK_SDC):sched_bank/sched_bank.sdc \
  $(HANDOFF_DIR)/modes/sched_bank_func.sdc:sched_bank/sched_bank_func.sdc \
  $(HANDOFF_DIR)/modes/sched_bank_shift.sdc:sched_bank/sched_bank_shift.sdc \
  $(HANDOFF_DIR)/modes/sched_bank_spares.txt:sched_bank/sched_bank_spares.txt \
  $(foreach file,$(PLL_VIEWS),$(file):cluster_pll/$(notdir $(file))) \
  $(foreach file,$(SRAM_VIEWS),$(file):sram_1r1w_128x64/$(notdir $(file)))

.PHONY: handoff

# Takes the products as they stand and builds none of them, so that a
# missing or empty one stops the hand-off rather than a long rebuild.
# Each level's SDC covers both modes and takes the mode from SIGNOFF_MODE.
# A short file for each mode sets it and reads the level's SDC beside it.
# Each level's list of spare cells by kind and place comes from its final
# DEF.
handoff_mode_sdc = { echo "\# $(1)_$(2).sdc, written by make handoff: the $(2) mode of $(1)"; \
  echo "set ::env(SIGNOFF_MODE) $(2)"; \
  echo "source [file join [file dirname [info script]] $(1).sdc]"; } > $(HANDOFF_DIR)/modes/$(1)_$(2).sdc

# The run that made a hand-off file, from the folder it goes to
handoff_run = case $(1) in kinsale_tsu/*) echo $(HANDOFF_TOP_RUN) ;; sched_bank/*) echo $(HANDOFF_BANK_RUN) ;; \
  *) echo "views/ (committed)" ;; esac

handoff:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/modes
	@$(foreach level,kinsale_tsu sched_bank,$(foreach mode,func shift,$(call handoff_mode_sdc,$(level),$(mode)) && )) true
	@python3 scripts/spare_list.py $(HANDOFF_TOP_DEF) > $(HANDOFF_DIR)/modes/kinsale_tsu_spares.txt
	@python3 scripts/spare_list.py $(BANK_FINAL_DEF) > $(HANDOFF_DIR)/modes/sched_bank_spares.txt
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  test -s $${entry%%:*} || { echo "hand-off: missing or empty: $${entry%%:*}"; missing=1; }; \
	done; \
	test $$missing = 0
	@for entry in $(HANDOFF_FILES); do \
	  file=$(HANDOFF_DIR)/$${entry#*:}; \
	  mkdir -p $$(dirname $$file) && cp $${entry%%:*} $$file; \
	done
	@commit=$$(git describe --always --dirty); \
	{ echo "Kinsale-TSU hand-off of commit $$commit"; echo; \
	  printf '%-44s %-20s %12s  %s\n' file run bytes sha256; \
	  for entry in $(HANDOFF_FILES); do \
	    file=$${entry#*:}; \
	    printf '%-44s %-20s %12s  %s\n' $$file "$$($(call handoff_run,$$file))" \
	      $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	  done; } > $(HANDOFF_DIR)/MANIFEST
	@{ echo "Kinsale-TSU: clock grade of this hand-off"; echo; \
	  echo "The block is constrained and signed off with clk_core at 909 ps (1.1 GHz),"; \
	  echo "in the func mode of each level's SDC; scan shift runs at 100 MHz. It runs at"; \
	  echo "1.0 GHz with the PLL at DIV 10 (PLL_DIV's reset value) or at 1.1 GHz with"; \
	  echo "DIV 11 written before ENABLE, on the 100 MHz reference. Port budgets stay in"; \
	  echo "absolute time: 400 ps on the cluster links, 450 ps on the provide links,"; \
	  echo "550 ps on the declaration link and 4.5 ns on the register port. clk_ref"; \
	  echo "is constrained at 9.09 ns, tighter than its 100 MHz, which also covers the"; \
	  echo "110 MHz reference at which the workload's power is signed off. In func,"; \
	  echo "setup from scan_in is not timed, since scan_en at 0 holds every scan flop"; \
	  echo "on its D input; its hold is timed in both modes."; } > $(HANDOFF_DIR)/NOTES
	@rm -rf $(HANDOFF_DIR)/modes
	@echo "hand-off of $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in MANIFEST"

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
