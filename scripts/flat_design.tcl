# ============================================================================
# flat_design.tcl                 Top and banks linked flat for timing
# ============================================================================

# Sourced by the flat checks. The environment names the corner (FLAT_CORNER:
# ss, tt or ff), the mode (FLAT_MODE: func or shift), the top's module
# (DESIGN_NAME), each level's final netlist and extraction (TOP_NETLIST,
# TOP_SPEF, BANK_NETLIST, BANK_SPEF), the bank's constraints (FLAT_BANK_SDC),
# and may name a Tcl file of changes to the loaded design (FLAT_FAULT).
set corner [string toupper $::env(FLAT_CORNER)]
set kit    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The queue macro has one view, which serves every corner under the bank's
# derates (below).
read_liberty $kit/fakeram_256x64.lib
read_liberty views/sram_1r1w_128x64_[string tolower $corner].lib
read_liberty views/cluster_pll_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The bank's netlist defines the bank module, so the eight instances link
# to their gates rather than to the bank's timing view.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set banks {}
foreach inst [get_cells u_bank*] {
  lappend banks [get_full_name $inst]
}

proc read_parasitics {banks} {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

# Port loads of the constraints are timed right only once the parasitics
# are read after them, so the files are read on both sides of the SDC.
read_parasitics $banks
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/kinsale_tsu.sdc"}]
set_propagated_clock [all_clocks]
read_parasitics $banks

# ----------------------------------------------------------------------------
# Queue macro derate
# ----------------------------------------------------------------------------

# The top's constraints hold no derate for the queue macro, which only the
# banks contain. Its lines are taken from the bank's constraints and run
# here, so that the macro is timed as in the bank's own sign-off.
set bank_sdc [expr {[info exists ::env(FLAT_BANK_SDC)] ? $::env(FLAT_BANK_SDC) : "constraints/sched_bank.sdc"}]
set macro_derates 0
set file [open $bank_sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-cell_delay\s.*fakeram_256x64} $line]} {
    puts "queue macro derate: $line"
    eval $line
    incr macro_derates
  }
}
close $file
if {$macro_derates != 2 || ![llength [get_lib_cells -quiet */fakeram_256x64]]} {
  puts "FLAT $::env(FLAT_MODE) $corner queue macro derate: $macro_derates of 2 lines in $bank_sdc: FAIL"
  exit 1
}

if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) ne ""} {
  puts "FAULT $::env(FLAT_FAULT)"
  source $::env(FLAT_FAULT)
}
