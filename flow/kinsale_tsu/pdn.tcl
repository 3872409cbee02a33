# ============================================================================
# pdn.tcl                         Top power grid
# ============================================================================

set pll [get_full_name [get_cells -hierarchical *u_cluster_pll]]
set pll_pattern "^[string map {. \\. [ \\[ ] \\]} $pll]\$"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern $pll_pattern -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern $pll_pattern -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDPLL VSSPLL}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows of the spine and the side strips. M5
# and M6 straps every 5.4 um (20 rows) feed them, as in the bank. M7 runs
# over the whole core, the banks included, and lands on each bank's M6
# straps. M8 and M9 form the mesh under the bumps. The cut pitches keep the
# vias of the wide straps at the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0   -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# A bank's supply pins are its M6 straps. The core's M7 straps cross them.
define_pdn_grid -name banks -macro -cells $::env(BANK_NAME) -voltage_domains CORE \
  -halo {0 0 0 0}

add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Event file macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 rails across their whole width. M5 straps
# over each macro every 2.4 um land on every rail and join the core's M6.
define_pdn_grid -name event_file -macro -cells sram_1r1w_128x64 \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid event_file -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6 \
  -nets {VDD VSS}

add_pdn_connect -grid event_file -layers {M4 M5}
add_pdn_connect -grid event_file -layers {M5 M6}

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------

# The PLL's supply pins are M8 bars across its width. Its own pair of M9
# straps lands on them, and the core grid stays out of the PLL and its halo.
define_pdn_grid -name pll -macro -instances $pll_pattern -voltage_domains CORE \
  -halo [lrepeat 4 $::env(TOP_PLL_HALO)]

add_pdn_stripe -grid pll -layer M9 -width 3.2 -spacing 4.0 -pitch 14.4 -offset 2.0 \
  -nets {VDDPLL VSSPLL}

add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
