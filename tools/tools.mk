# ============================================================================
# tools.mk                        Synthesis, layout and proof commands
# ============================================================================

# The rest of the build names these variables and functions only, so that a
# change of tools stays in this folder.

ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

# Scripts run on their own read the kit from FLOW_HOME, which a clean
# environment, as in CI, does not give.
export FLOW_HOME

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_VTS   := R L SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium


SYNTH_LIBS := $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

SYNTH_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Scan flops come in after the floorplan. Flops without a scan twin,
# latches and asynchronous flops are barred, as are the clock gates that the
# RTL does not place itself.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# $(call synthesize,TOP,SOURCES,SDC,MACRO_LIBS,MACRO_LEFS,OUT)
# Writes OUT/TOP.v with its reports, its stages for the proof and its log.
define synthesize
	@mkdir -p $(6)
	@echo "synthesis of $(1) into $(6)"
	@SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_MACRO_LIBS="$(4)" SYNTH_LEFS="$(SYNTH_LEFS) $(5)" SYNTH_OUT=$(6) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(6)/run.json $(TOOLS_DIR)/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -20 $(6)/synth.log; exit 1; }
	@grep -E "FLOW-040|SDC-002|OUT-0" $(6)/synth.log || true
endef

# Constraint lines that synthesis could not apply, such as a name that
# matches nothing.
synth_sdc_warnings = grep -c "SDC-002" $(1)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow with the router as its engine. Stages are run by their do-
# targets, so that each make call redoes only the stages asked for. The
# output goes to LOG, and its end is shown if the flow fails.
# $(call layout,CONFIG,THREADS,TARGETS,LOG)
define layout
	@echo "layout of $(1): $(lastword $(3)) ($(4))"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(2) $(3) \
	  > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# A script of OpenROAD commands run in the router on its own, such as a
# check of a DEF. The router draws no pictures: OpenROAD stands in there.
LAYOUT_SCRIPT := $(LAYPNR) -exit

# Messages of the router's timer that say a constraint named nothing.
layout_sdc_warnings = cat $(1) | grep -cE "\[WARNING STA-[0-9]+\] .*(not found|does nothing)"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Gate netlists run with the kit's cell models, without their timing.
SIM_GATE_OPTIONS := -nospecify

# $(call simulate,TOP,SOURCES,PLUSARGS,SEED,LOG)
# Compiles and runs in four states; fails on $$error, a failed assertion or
# a log without BENCH PASS as its last line.
define simulate
	@mkdir -p $(dir $(5))
	@$(POPPY) sim --top $(1) --seed $(4) $(2) $(3) > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
	@tail -1 $(5) | grep -q "BENCH PASS" || { tail -20 $(5); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK_BUDGET_S  ?= 300
EQCHECK_THREADS   ?= 4

# $(call prove_equal,TOP,SOURCES,NETLIST,STAGES,WORK,MACRO_LIBS,CLOCK,CONSTANTS,REMOVED_PORTS,OPEN_VALUES,CLOCK_RULE)
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder of WORK with its inputs in WORK/in. Scan outputs are taken off
# both the reference and a copy of the netlist, and the scan enable is held
# by CONSTANTS ({scan_en: 0}). With OPEN_VALUES set to any, a value that the
# RTL leaves open (an x, a read past the end) may be anything in the
# netlist. The findings that name such places are listed before the proof.
# A design of several clocks needs CLOCK_RULE set to off, which drops the
# checker's rule on pulses at clocks and resets. MACRO_LIBS take absolute
# paths, since the job runs in WORK.
# WORK/result holds equal, different or undecided.
define prove_equal
	@rm -rf $(5) && mkdir -p $(5)/in
	@echo "equivalence of $(3) with the RTL of $(1) in $(5)"
	@$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(6),--lib $(lib)) \
	  $(foreach port,$(9),--remove-port $(port)) --findings $(5)/in/ref.findings \
	  -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	@if [ "$(10)" = any ]; then \
	  echo "values that the RTL leaves open, where any value passes:"; \
	  grep -E "^(x|z|undriven|full_case|parallel_case) |pass the end" $(5)/in/ref.findings \
	    | sed 's/^/  /'; \
	fi
	@tclsh $(TOOLS_DIR)/remove_ports.tcl $(3) $(5)/in/netlist.v $(9)
	@cp -r $(4) $(5)/in/stages
	@sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCK@|$(7)|g' -e 's|@CONSTANTS@|$(8)|g' \
	    -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(6)))|' \
	    -e 's|@GOLDEN_X@|$(if $(filter any,$(10)),dont_care,free)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	    $(TOOLS_DIR)/eqcheck_job.yaml > $(5)/job.yaml
	@$(if $(filter off,$(11)),echo "control_rule: off" >> $(5)/job.yaml,true)
	@cd $$(realpath $(5)) && start=$$SECONDS; \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; \
	  case $$status in 0) echo equal ;; 1) echo different ;; *) echo undecided ;; esac > result; \
	  grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log; \
	  echo "proof $$(cat result) in $$((SECONDS - start)) s (exit $$status)"; \
	  exit $$status
endef

comma := ,

endif
