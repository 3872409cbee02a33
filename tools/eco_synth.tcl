# ============================================================================
# eco_synth.tcl                   Changed cones mapped onto spare kinds
# ============================================================================

set top $::env(ECO_TOP)
set out $::env(ECO_OUT)
file mkdir $out

set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries: the spare cells' kinds alone
# ----------------------------------------------------------------------------

foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use *
unset_dont_use $::env(ECO_KINDS)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_rtl -top $top $::env(ECO_SOURCES)
synthesize -effort high -goal area

report_cell_usage -flat > $out/cells.rpt
write_netlist -flat -noattr $out/$top.v
