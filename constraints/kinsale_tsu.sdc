# ============================================================================
# kinsale_tsu.sdc                 Top-level constraints, func and shift modes
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The
# layout flow gives none and gets the functional clocks with scan_en left
# free, so that shift paths are repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

set pll_name [get_full_name [get_cells -hierarchical *u_cluster_pll]]

# clk_core runs at 1.1 GHz, the PLL at DIV 11 on the 100 MHz reference
# (the datasheet's clocking section). The specification's limit is a
# period of 1.0 ns; 909 ps is this design's own, tighter constraint, and a
# block closed at it serves 1.0 GHz systems as well (PLL at DIV 10).
set period 909

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_core starts at the PLL output, ahead of the root clock mux. In shift
# both root muxes select clk_test and the PLL is bypassed, so clk_core does
# not exist there.
if {$mode eq "shift"} {
  set core_clock clk_test
  set ref_clock  clk_test
  set forward_source [get_ports clk_test]
} else {
  set core_clock clk_core
  set ref_clock  clk_ref
  create_clock -name clk_core -period $period [get_pins $pll_name/CLK]
  set forward_source [get_pins $pll_name/CLK]
}

# clk_ref still runs into the PLL in shift, and clk_test may run in
# functional operation, but the root muxes keep each from the registers.
# Both configurations sign off power on the workload run at DIV 11 on the
# 100 MHz reference, which gives clk_core its 909 ps, so clk_ref keeps its
# own 10 ns. A configuration may set ::kinsale_ref_period first.
if {[info exists ::kinsale_ref_period]} {
  set ref_period $::kinsale_ref_period
} else {
  set ref_period 10000
}
create_clock -name clk_ref  -period $ref_period [get_ports clk_ref]
create_clock -name clk_test -period 10000 [get_ports clk_test]

# The outside link flops are clocked by the forwarded clock, taken from the
# clk_core tree at the mean latency of the block's registers.
create_generated_clock -name clk_core_out -source $forward_source -divide_by 1 \
  [get_ports clk_core_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# test_mode is static and selects the root clocks: 0 in functional
# operation and in the layout flow, 1 in scan shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival $core_clock]
set ref_outside  [at_mean_arrival $ref_clock]

# ----------------------------------------------------------------------------
# Declaration link
# ----------------------------------------------------------------------------

# The routed repair of the 32-queue top, which sets ::kinsale_layout, holds
# the inputs that end at top registers a further ::kinsale_input_margin ps
# inside their share. That top's registers are balanced ahead of the banks'
# (TOP_BALANCE_OFFSET), and flat timing counts the budgets from the mean
# arrival at all the block's registers: in run top_23_q32 the top's mean
# stood 17 ps before it, and the declaration inputs missed flat setup by
# 2.4 ps with 14.1 ps to spare at the top alone. Sign-off holds the top to
# its share alone.
set decl_budget 550
set provide_budget 450
if {[info exists ::kinsale_layout] && [info exists ::kinsale_input_margin]} {
  set decl_budget    [expr {550 + $::kinsale_input_margin}]
  set provide_budget [expr {450 + $::kinsale_input_margin}]
}
set_input_delay  {*}$core_outside -max $decl_budget [get_ports {decl_valid decl_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {decl_valid decl_data[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports decl_ready]
set_output_delay {*}$core_outside -min 0   [get_ports decl_ready]

# ----------------------------------------------------------------------------
# Cluster links
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 400 [get_ports disp*_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports disp*_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {disp*_valid disp*_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {disp*_valid disp*_data[*]}]

# ----------------------------------------------------------------------------
# Provide links
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $provide_budget [get_ports {prov*_valid prov*_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {prov*_valid prov*_data[*]}]
# The routed repair of the 32-queue top, which sets ::kinsale_layout, holds
# prov*_ready a further ::kinsale_ready_margin ps inside its share. Flat
# timing counts the budget from the mean arrival at all the block's
# registers, most of them in the banks, and there it read 55 ps less than
# the top alone (run top_q32c). Sign-off holds the top to its share alone.
set ready_budget 450
if {[info exists ::kinsale_layout] && [info exists ::kinsale_ready_margin]} {
  set ready_budget [expr {450 + $::kinsale_ready_margin}]
}
set_output_delay {*}$core_outside -max $ready_budget [get_ports prov*_ready]
set_output_delay {*}$core_outside -min 0   [get_ports prov*_ready]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$ref_outside -max 4500 $reg_inputs
set_input_delay  {*}$ref_outside -min 0    $reg_inputs
set_output_delay {*}$ref_outside -max 4500 $reg_outputs
set_output_delay {*}$ref_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# In func scan_en is 0, which holds every scan flop on its D input, so no
# scan input reaches a register and setup from scan_in is false there;
# hold from it stays timed. make scan-enable-check proves on the routed
# netlists of both levels that every scan flop's enable is scan_en (or a
# constant 0) through buffers and an even number of inverters. At 909 ps
# the top's 150 ps share of these paths does not cover the 400 um of spine
# from the bottom edge to banks 6 and 7 (run top_20).
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# The layout flow leaves scan_en free and times it against clk_core, but
# it switches only in shift, at 100 MHz, and reaches the far banks over
# 400 um of spine. Its setup gets ten clk_core cycles (9.09 ns), within
# the 10 ns of one shift cycle, so that the flow buffers it without chasing a budget that no
# mode has. Hold keeps its own edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Every path between clk_core and clk_ref ends in a two-stage synchronizer
# (ENABLE, the lock catch, the register request and acknowledge, the core
# reset state) or in a register whose enable follows one (the register index
# and read data, the static RANGE registers). A bound of one clk_core period
# keeps the held data ahead of its qualifier, which needs at least one more
# clk_core edge to pass its synchronizer.
if {$mode ne "shift"} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
}

# LOCK is asynchronous and is taken only by the lock synchronizers on
# clk_core and on the reference root and by the set gate of the lock catch.
# One clk_core period bounds its wire across the spine, and the stub to the
# catch's set pin keeps that bound like every crossing, not a false path.
# The catch's other controls come from the arm, ENABLE's flop gated with
# the reference reset, so recovery and removal on its set and clear pins
# are timed on clk_ref with no exception.
set_max_delay $period -ignore_clock_latency -from [get_pins $pll_name/LOCK]
set_false_path -hold -through [get_pins $pll_name/LOCK]

# rst_n is sampled only by the first stage of the reference reset
# synchronizer, which every register of both domains follows, the core's
# through its release synchronizer. Two clk_core periods bound its wire,
# under a fifth of the clk_ref cycle. The input delay only names the clock
# it is launched from.
set_input_delay 0 -clock $ref_clock [get_ports rst_n]
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
