# ============================================================================
# mutant_proofs.mk                Proofs of two redundant top mutants
# ============================================================================

# Paths are relative to the repository root. The proofs need Yosys with its
# SystemVerilog reader, yosys-abc and SymbiYosys with Yices.

MUTANT_BUILD ?= build/mutant_proofs$(LEVEL_SUFFIX)
MUTANT_CASES := tests/cases/mutants
MUTANT_LIMIT ?= 1800

.PHONY: mutant-proofs

mutant-proofs: $(MUTANT_BUILD)/lemma.result $(MUTANT_BUILD)/history.result $(MUTANT_BUILD)/read.result
	@cat $^

# ----------------------------------------------------------------------------
# Mutated copies of the RTL
# ----------------------------------------------------------------------------

# The patch must apply without fuzz, so that an edit of its lines stops the
# proof instead of moving the mutant.
$(MUTANT_BUILD)/%/rtl/patched: $(MUTANT_CASES)/%.patch $(wildcard rtl/*.sv)
	@rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*/rtl
	@cp rtl/*.sv $(MUTANT_BUILD)/$*/rtl/
	patch --quiet --fuzz=0 -p1 -d $(MUTANT_BUILD)/$* < $<
	@touch $@

# ----------------------------------------------------------------------------
# Flat stages
# ----------------------------------------------------------------------------

MUTANT_DECLARED := u_event_file.u_declared.u_macro
MUTANT_PROVIDED := u_event_file.u_provided.u_macro

# Free macro model: rows read come in, pins and the stage internals that
# the miter's invariants name go out
MUTANT_FREE_INPUTS := \
  $(MUTANT_DECLARED).read_row     declared_read_row \
  $(MUTANT_PROVIDED).read_row     provided_read_row

MUTANT_FREE_PROBES := \
  $(MUTANT_DECLARED).pins         declared_pins \
  $(MUTANT_PROVIDED).pins         provided_pins \
  u_event_file.forward_load       probe_forward_load \
  u_event_file.update_enable      probe_update_enable \
  u_event_file.forward_match      probe_forward_match \
  u_event_file.forward_in         probe_forward_in \
  u_event_file.forward_out        probe_forward_out \
  u_rename.data_valid             probe_data_valid \
  u_rename.data_fresh             probe_data_fresh \
  u_rename.data_empty             probe_data_empty \
  u_rename.data_declared          probe_data_declared \
  u_rename.data_provided          probe_data_provided \
  u_rename.rename_valid           probe_rename_valid \
  u_rename.rename_empty           probe_rename_empty \
  u_rename.rename_declared        probe_rename_declared \
  u_rename.rename_provided        probe_rename_provided \
  u_event_file.declared_row       probe_declared_row \
  u_event_file.provided_row       probe_provided_row \
  u_event_file.read_byte_q        probe_read_byte \
  u_event_file.overlay_mask_q     probe_overlay_mask \
  u_event_file.overlay_value_q    probe_overlay_value \
  u_assembly.skid_wait            probe_skid_wait \
  u_assembly.skid_generation      probe_skid_generation \
  u_assembly.skid_provide         probe_skid_provide \
  u_assembly.wait_valid           probe_wait_valid \
  u_assembly.wait_body_q          probe_wait_body \
  u_assembly.wait_match_q         probe_wait_match \
  u_assembly.wait_select          probe_wait_select

# Tracked macro model: the tracked event and the other rows come in
MUTANT_TRACKED_INPUTS := \
  $(MUTANT_DECLARED).tracked_address declared_tracked_address \
  $(MUTANT_DECLARED).tracked_byte    declared_tracked_byte \
  $(MUTANT_DECLARED).other_row       declared_other_row \
  $(MUTANT_PROVIDED).tracked_address provided_tracked_address \
  $(MUTANT_PROVIDED).tracked_byte    provided_tracked_byte \
  $(MUTANT_PROVIDED).other_row       provided_other_row

MUTANT_TRACKED_PROBES := \
  u_input.task_count              probe_task_count \
  u_sequence.reference_valid      probe_reference_valid \
  u_rename.reference_take         probe_reference_take \
  u_rename.data_valid             probe_data_valid \
  u_rename.data_empty             probe_data_empty \
  u_rename.data_event             probe_data_event \
  u_rename.data_declared_now      probe_data_byte \
  u_event_file.forward_load       probe_forward_load \
  u_event_file.update_enable      probe_update_enable \
  u_rename.rename_valid           probe_rename_valid \
  u_rename.rename_empty           probe_rename_empty \
  u_rename.rename_event           probe_rename_event \
  u_event_file.forward_match      probe_forward_match \
  u_event_file.forward_in         probe_forward_in \
  u_event_file.forward_out        probe_forward_out \
  u_event_file.history_valid      probe_history_valid \
  u_event_file.history_event      probe_history_event \
  u_event_file.history_byte       probe_history_byte \
  u_event_file.declared_write     probe_declared_write \
  $(MUTANT_DECLARED).tracked_value probe_tracked_value

# $(call mutant_stage,RTL,MODEL,NAME,INPUTS,PROBES,OUTPUT)
define mutant_stage
	@mkdir -p $(dir $(6))
	@echo "stage $(3) from $(1) into $(6)"
	@STAGE_RTL=$(1) STAGE_CONFIG=$(CONFIG_PKG) STAGE_MODEL=$(2) STAGE_NAME=$(3) STAGE_INPUTS="$(strip $(4))" \
	STAGE_PROBES="$(strip $(5))" STAGE_OUTPUT=$(6) \
	  yosys -c scripts/mutant_stage.tcl > $(basename $(6)).log 2>&1 \
	  || { tail -20 $(basename $(6)).log; exit 1; }
endef

MUTANT_STAGE_DEPS := scripts/mutant_stage.tcl $(CONFIG_PKG) $(wildcard rtl/*.sv)

$(MUTANT_BUILD)/design_free.il: $(MUTANT_CASES)/macro_free.sv $(MUTANT_STAGE_DEPS)
	$(call mutant_stage,rtl,$<,design_stage,$(MUTANT_FREE_INPUTS),$(MUTANT_FREE_PROBES),$@)

$(MUTANT_BUILD)/%_free.il: $(MUTANT_BUILD)/%/rtl/patched $(MUTANT_CASES)/macro_free.sv $(MUTANT_STAGE_DEPS)
	$(call mutant_stage,$(MUTANT_BUILD)/$*/rtl,$(MUTANT_CASES)/macro_free.sv,mutant_stage,$(MUTANT_FREE_INPUTS),$(MUTANT_FREE_PROBES),$@)

$(MUTANT_BUILD)/design_tracked.il: $(MUTANT_CASES)/macro_tracked.sv $(MUTANT_STAGE_DEPS)
	$(call mutant_stage,rtl,$<,design_stage,$(MUTANT_TRACKED_INPUTS),$(MUTANT_TRACKED_PROBES),$@)

# ----------------------------------------------------------------------------
# Forwarding lemma
# ----------------------------------------------------------------------------

# Proven by induction, and its case shown to be reachable
$(MUTANT_BUILD)/lemma.result: $(MUTANT_BUILD)/design_tracked.il $(MUTANT_CASES)/forward_lemma.sv $(MUTANT_CASES)/forward_lemma.sby
	@sed -e 's|@STAGE@|$(abspath $<)|' -e 's|@CASES@|$(abspath $(MUTANT_CASES))|' \
	  $(MUTANT_CASES)/forward_lemma.sby > $(MUTANT_BUILD)/forward_lemma.sby
	@rm -rf $(MUTANT_BUILD)/lemma_prove $(MUTANT_BUILD)/lemma_cover
	@timeout $(MUTANT_LIMIT) sby --prefix $(MUTANT_BUILD)/lemma $(MUTANT_BUILD)/forward_lemma.sby \
	  > $(MUTANT_BUILD)/lemma.log 2>&1; \
	status=$$?; \
	grep -E "summary: +(successful|reached)|DONE" $(MUTANT_BUILD)/lemma.log | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 0 ] && grep -q "lemma_prove\] DONE (PASS" $(MUTANT_BUILD)/lemma.log \
	   && grep -q "lemma_cover\] DONE (PASS" $(MUTANT_BUILD)/lemma.log; then \
	  echo "forwarding lemma: proved, its case reached" > $@; \
	else \
	  echo "forwarding lemma: FAIL, no proof (exit $$status), see $(MUTANT_BUILD)/lemma.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Design against mutant
# ----------------------------------------------------------------------------

# The history mutant rests on the lemma, the read mutant on nothing else
MUTANT_FORWARD_history := 1
MUTANT_FORWARD_read    := 0

.SECONDARY: $(MUTANT_BUILD)/design_free.il $(MUTANT_BUILD)/history_free.il $(MUTANT_BUILD)/read_free.il \
            $(MUTANT_BUILD)/history/rtl/patched $(MUTANT_BUILD)/read/rtl/patched

$(MUTANT_BUILD)/%.aig: $(MUTANT_BUILD)/design_free.il $(MUTANT_BUILD)/%_free.il $(MUTANT_CASES)/stage_miter.sv scripts/mutant_proof.tcl
	@echo "miter of the design and the $* mutant"
	@PROOF_DESIGNS="$(MUTANT_BUILD)/design_free.il $(MUTANT_BUILD)/$*_free.il" \
	PROOF_WRAPPER=$(MUTANT_CASES)/stage_miter.sv PROOF_TOP=stage_miter \
	PROOF_PARAMETERS="ASSUME_FORWARD $(MUTANT_FORWARD_$*)" PROOF_OUTPUT=$@ \
	  yosys -c scripts/mutant_proof.tcl > $(basename $@).model.log 2>&1 \
	  || { tail -20 $(basename $@).model.log; exit 1; }

# Registers that the assumed invariants make equal are merged first, then
# property-directed reachability proves what is left.
$(MUTANT_BUILD)/history.result: $(MUTANT_BUILD)/lemma.result
$(MUTANT_BUILD)/%.result: $(MUTANT_BUILD)/%.aig
	@timeout $(MUTANT_LIMIT) yosys-abc -c "read_aiger $<; print_stats; strash; scorr -c; print_stats; \
	  fold; orpos; strash; pdr" > $(basename $@).abc.log 2>&1; \
	status=$$?; \
	grep -E "i/o =|Property proved|was asserted" $(basename $@).abc.log | sed 's/\x1b\[[0-9;]*m//g'; \
	if [ $$status -eq 0 ] && grep -q "^Property proved" $(basename $@).abc.log; then \
	  echo "$* mutant: equal to the design" > $@; \
	else \
	  echo "$* mutant: FAIL, no proof (exit $$status), see $(basename $@).abc.log"; exit 1; \
	fi
