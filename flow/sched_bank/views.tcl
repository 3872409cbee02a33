# ============================================================================
# views.tcl                       Bank abstract and timing views
# ============================================================================

# Run by the router on its own, once for each corner, with that corner's
# libraries alone loaded: with several loaded, every view takes the slow
# corner's clock-to-output. VIEW_CORNER names the corner (ss, tt, ff),
# VIEW_LIBS its libraries, VIEW_ODB the final database and VIEW_DIR the
# folder written. The constraints are read without their driving cell.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set rules  $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $out

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::env(BANK_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners differ in their
# cells alone.
extract_parasitics -ext_model_file $rules
write_spef $out/sched_bank_$corner.spef
read_spef $out/sched_bank_$corner.spef

report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sched_bank_$corner -cell_name sched_bank \
  $out/sched_bank_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/sched_bank.lef
}
