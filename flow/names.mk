# ============================================================================
# names.mk                        Module names of each configuration
# ============================================================================

# Each hardened level's module takes the name of its level, so that the
# derivative's netlists, databases, layouts and views hold sched_bank_q32
# and kinsale_tsu_q32 from synthesis on and stand in one library beside
# the released ones. Sign-off pairs a level with the RTL module of its
# name, and the RTL names each module once, in rtl/sched_bank.sv and
# rtl/kinsale_tsu.sv. The derivative therefore reads copies of those two
# files, and of the testbench that instantiates the top, written here with
# the two module names changed and nothing else.
BANK_NAME := sched_bank$(LEVEL_SUFFIX)
TOP_NAME  := kinsale_tsu$(LEVEL_SUFFIX)

ifeq ($(LEVEL_SUFFIX),)
BANK_RTL       := rtl/sched_bank.sv
TOP_RTL        := rtl/kinsale_tsu.sv
NAMED_BENCH    := tb/kinsale_tsu_tb.sv
else
NAMES_DIR      := build/names$(LEVEL_SUFFIX)
BANK_RTL       := $(NAMES_DIR)/$(BANK_NAME).sv
TOP_RTL        := $(NAMES_DIR)/$(TOP_NAME).sv
NAMED_BENCH    := $(NAMES_DIR)/kinsale_tsu_tb.sv
endif
NAMED_SOURCES  := $(BANK_RTL) $(TOP_RTL) $(NAMED_BENCH)

.PHONY: names

names: $(NAMED_SOURCES)

ifneq ($(LEVEL_SUFFIX),)

# Whole words only, so that kinsale_tsu_tb and sched_bank_ss keep theirs.
# The copy must then hold the line that NEEDED gives (a pattern), or it is
# not written.
# $(call name_copy,NEEDED)
define name_copy
	@mkdir -p $(dir $@)
	@{ echo "// Written by make from $< with the module names of $(CONFIG)."; \
	   sed -E 's/\bsched_bank\b/$(BANK_NAME)/g; s/\bkinsale_tsu\b/$(TOP_NAME)/g' $<; } > $@.part
	@grep -qE "$(1)" $@.part || { echo "$<: no line '$(1)' after the names were changed"; rm $@.part; exit 1; }
	@mv $@.part $@
endef

$(BANK_RTL): rtl/sched_bank.sv flow/names.mk
	$(call name_copy,^module $(BANK_NAME)$$)

$(TOP_RTL): rtl/kinsale_tsu.sv flow/names.mk
	$(call name_copy,^module $(TOP_NAME)$$)

$(NAMED_BENCH): tb/kinsale_tsu_tb.sv flow/names.mk
	$(call name_copy,^ *$(TOP_NAME) dut\b)

endif
