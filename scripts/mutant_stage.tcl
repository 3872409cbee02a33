# ============================================================================
# mutant_stage.tcl                Flat declaration stage for mutant proofs
# ============================================================================

# The macro model stands in for the macro's own
set rtl_dir $::env(STAGE_RTL)
set sources [list $::env(STAGE_CONFIG) $rtl_dir/kinsale_pkg.sv {*}[lsort [glob $rtl_dir/decl_*.sv]] \
               $rtl_dir/event_file.sv $rtl_dir/ef_sram.sv $::env(STAGE_MODEL)]

# ----------------------------------------------------------------------------
# Read and flatten
# ----------------------------------------------------------------------------

yosys read_slang --top decl_stage --ignore-assertions --ignore-timing --no-implicit-memories {*}$sources
yosys hierarchy -top decl_stage
yosys proc
yosys flatten

# ----------------------------------------------------------------------------
# Ports of the proof
# ----------------------------------------------------------------------------

yosys cd decl_stage

foreach {wire port} $::env(STAGE_INPUTS) {
  yosys expose -input w:$wire
  yosys rename $wire $port
}

foreach {wire port} $::env(STAGE_PROBES) {
  yosys rename -output $wire $port
}

yosys cd

# Nothing else may be left undriven
yosys check -assert

# The proof starts from zeros, as the sign-off's mutant proofs do
yosys setundef -zero -init

yosys rename decl_stage $::env(STAGE_NAME)
yosys write_rtlil $::env(STAGE_OUTPUT)
