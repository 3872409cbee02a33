# ============================================================================
# mutant_proof.tcl                AIGER model of one mutant proof
# ============================================================================

foreach design $::env(PROOF_DESIGNS) {
  yosys read_rtlil $design
}
yosys read_verilog -formal -sv $::env(PROOF_WRAPPER)
foreach {name value} $::env(PROOF_PARAMETERS) {
  yosys chparam -set $name $value $::env(PROOF_TOP)
}

# ----------------------------------------------------------------------------
# One clock, registers from zero
# ----------------------------------------------------------------------------

yosys prep -top $::env(PROOF_TOP)
yosys flatten
yosys check -assert
yosys memory_nordff
yosys async2sync
yosys chformal -assume -early
yosys setundef -zero -init
yosys formalff -clk2ff -ff2anyinit
yosys chformal -live -fair -cover -remove
yosys opt_clean

# Free values (x) of the RTL are taken as 0 in both designs alike
yosys techmap
yosys setundef -zero
yosys opt -fast

# ----------------------------------------------------------------------------
# AIGER
# ----------------------------------------------------------------------------

yosys memory_map -formal
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean

set output $::env(PROOF_OUTPUT)
yosys tee -q -o [file rootname $output].stat stat
yosys write_aiger -I -B -zinit -no-startoffset -map [file rootname $output].aim $output
