# ============================================================================
# sched_bank.sdc                  Bank constraints, func and shift modes
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The
# layout flow gives none and gets the functional clock with scan_en and
# test_mode left free, so that shift paths are repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

# clk_core at 1.1 GHz, the top's own constraint (its clocking section);
# the specification's limit is 1.0 ns.
set period 909

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In scan shift the top's clock mux selects clk_test, which reaches the bank
# on the same port.
if {$mode eq "shift"} {
  set clock clk_test
  create_clock -name clk_test -period 10000 [get_ports clk_core]
} else {
  set clock clk_core
  create_clock -name clk_core -period $period [get_ports clk_core]
}

set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold  8  [get_clocks $clock]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The queue macro has a typical view only, so it is derated by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# test_mode is static: 0 in functional operation, 1 in scan test.
# scan_en is held low in functional operation and high in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The bank's timing views are written without the driver, because the model
# would count its delay into every arc from the clock port.
if {![info exists ::env(BANK_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival $clock]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

# The top drives these inputs from its spine registers (append word A1,
# broadcast B1, core reset, link_open and the test controls) and takes the
# dequeue report and credits into one spine register. Its side of each path
# is a register's clock-to-output or setup at SS (about 60 ps) and up to
# about 300 um of repeated M7 between that register and the bank's east
# pins (about 1 ps/um), some 360 ps. The top is given 550 ps, which leaves
# room for the detour round the PLL halo. The bank keeps
# 909 - 30 - 550 = 329 ps between its east pins and its own input and
# output registers.
set spine_inputs [get_ports {core_reset link_open append_valid append_word[*]
                             bcast_valid[*] bcast_tag[*]
                             test_mode scan_en scan_in[*]}]
set spine_outputs [get_ports {append_credit dequeue_valid dequeue_queue[*]
                              scan_out[*]}]

set_input_delay  {*}$outside -max 550 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Cluster link
# ----------------------------------------------------------------------------

# The dispatch link goes straight to the block's dispN ports, whose budget is
# 400 ps outside the block. The bank's west edge lies on the block's side
# edge, so the top adds only a port buffer and a few um of wire, allotted
# 50 ps. The bank keeps 909 - 30 - 450 = 429 ps.
set cluster_inputs  [get_ports {disp_ready}]
set cluster_outputs [get_ports {disp_valid disp_data[*]}]

set_input_delay  {*}$outside -max 450 $cluster_inputs
set_input_delay  {*}$outside -min 0   $cluster_inputs
set_output_delay {*}$outside -max 450 $cluster_outputs
set_output_delay {*}$outside -min 0   $cluster_outputs

# Synthesis and layout hold disp_ready 60 ps inside its share. At the top,
# port delays count from the mean clock arrival at all the block's
# registers, which the top's own registers set, and in the routed block
# these arrive up to 49 ps after a bank's. The cluster link's budget leaves
# the top 50 ps for its buffer and wire and nothing for that skew, so the
# bank covers it. Sign-off holds the bank to its share alone.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 510 $cluster_inputs
}
