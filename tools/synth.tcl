# ============================================================================
# synth.tcl                       Synthesis of one level
# ============================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell libraries of every Vt at the slow corner. The first library sets the
# units, so the macros' views, which count in ns and pF, come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name, its polarity and its place, also
# when it is constant or equal to another from reset on. The sign-off RTL
# check pairs registers by name and cannot follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist -flat $out/$top.v
