# ============================================================================
# pdn.tcl                         Bank power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The top feeds the bank from M7 through the M6 straps, which are the bank's
# supply pins. Rails on M1 and M2 follow the rows. The thin rails hold most
# of the drop beside a cell that draws much current (a clock gate or clock
# buffer), so M5 straps stand every 2.7 um and keep every rail within
# 1.35 um of a via stack, for the bank's 0.5% share of the supply. They take
# 11% of the M5 tracks. M6 straps every 5.4 um cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 rails across their whole width. M5 straps
# over each macro every 2.4 um land on every rail, and join the core's M6.
# The core's M5 straps stop only 0.5 um from a macro, so that the last rails
# before the 2 um row halo keep their vias.
define_pdn_grid -name queue_macros -macro -cells fakeram_256x64 \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid queue_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6

add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
