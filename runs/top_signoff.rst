..
   ==========================================================================
   top_signoff.rst            Sign-off of the routed top level
   ==========================================================================

=========================================
Sign-off of the routed top level (top_10)
=========================================

1 Verdict
=========

top_10 is the top laid out by the flow of commit cd63710 from the RTL of
commit 01810c4, on the eight banks of bank_11. Its whole run in the release
run (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, see
``release.rst``) passed every check under the release bars, the levels
check on the bank's own passing run included::

  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna,
  faults

The testbench caught 28 of 30 mutants (20 of 20 in control logic) and
covered every line and branch, and the gate simulation passed all 24 items
on both netlists, from three random starts and from all ones.

Two earlier whole runs of top_10 decided something. The first, on the
layout before the repair of the inverted ``test_mode`` net, failed the slew
limit on the run control registers' clear pins (``top_10.rst``, section 3).
The second passed 27 checks; its power, drop and levels checks could not
run, because the bank's report was named by its folder rather than by its
``report.json`` on a command line typed by hand. Those three checks then
passed in a run of their own with the right name.

2 Timing
========

The worst slack of each check is given below, from extracted wires with 5%
derates, the banks timed by their views.

=========  ========  ==========  ==========  ==========  =============================================
Mode       Check     SS          TT          FF          Worst path
=========  ========  ==========  ==========  ==========  =============================================
func       setup     +10.6 ps    +142.8 ps   +207.9 ps   SS: ``disp6_ready`` into bank 6
func       hold      +30.5 ps    +19.0 ps    +12.6 ps    FF: a register port flop to the scan input
                                                         of another
shift      setup     +863.0 ps   +907.5 ps   +930.3 ps   SS: LOCK to the lock synchronizer
shift      hold      +30.5 ps    +19.0 ps    +12.6 ps    FF: as func
=========  ========  ==========  ==========  ==========  =============================================

Flat timing of both levels, each bank read from its own netlist and
extraction (``make top-flat-timing``), gave the figures below.

=============  ==========  ===========================================================
Mode, corner   Slack       Worst path
=============  ==========  ===========================================================
func, SS       +16.1 ps    the rename stage's ``data_event[0]`` to its
                           ``rename_capacity[0]``, through the range lookup
func, FF       +7.9 ps     inside each bank, from one head's word register to another
                           head's scan input
shift, SS      +863.1 ps   LOCK to the lock synchronizer
shift, FF      +7.9 ps     as func
=============  ==========  ===========================================================

Timed by the banks' views, the worst setup path at SS starts at a
``dispN_ready`` port, whose 400 ps outside the block leave the bank's
``disp_ready`` input the rest. Flat, the bank's side of that path is timed
on its own wires, and the worst path lies in the top's rename stage.

3 Clocks and power
==================

The clock figures of the flat check are these.

=========================================  ===========  ==================
Figure                                     Measured     Target
=========================================  ===========  ==================
Latest register, flat, SS, late            465.1 ps     at most 590 ps
Skew across partitions, flat, SS           47.5 ps      at most 100 ps
clk_core_out against the registers' mean   +11.7 ps     within 30 ps
Clock slew at TT                           23.6 ps       at most 60 ps
=========================================  ===========  ==================

Power on the workload is 105.7 mW at TT, the banks at their own run's
figure. The static drop at the top, fed at the bumps alone, is 1.27% on VDD, 1.34% on VSS, 0.08% on VDDPLL and 0.64% on VSSPLL,
each under the top's share of 2.0%.

4 Project's own checks
======================

``make check-targets`` first saw each check fail on its bad input in
``tests/cases``, and then gave the figures below on the final layouts.

=============================  ================  ================  ======
Target                         Measured          Limit             Result
=============================  ================  ================  ======
Flat setup, func and shift     +16.1 ps          0                 pass
Flat hold, func and shift      +7.9 ps           0                 pass
Clock insertion                465.1 ps          590 ps            pass
Skew across partitions         47.5 ps           100 ps            pass
Forwarded clock from the mean  11.7 ps           30 ps             pass
Bank utilization               51.5%             52%               pass
Channels between banks         8.64 um, plain    10 um             pass
PLL halo                       0 cells, 0 nets   none              pass
PLL supply                     own pins only     none other        pass
Provide pins in their band     128 of 128        all               pass
Provide links over the bank    128 of 128        all               pass
SLVT share, all levels         2.0%              35%               pass
Static drop, VDD, both levels  1.51%             2.5%              pass
Static drop, VSS, both levels  1.60%             2.5%              pass
Static drop, VDDPLL, VSSPLL    0.08%, 0.64%      2.0%              pass
=============================  ================  ================  ======

The drop adds the bank's own 0.23% (VDD) and 0.26% (VSS) to the top's.
Power and drop rest on the estimated macro powers, 2.0 mW for each queue
macro and 1.5 mW for each event file macro, and are estimates.

The scan shift simulation of the routed top with the eight banks' routed
netlists (``make top-scan-sim``) shifted 41,421 bits through the eight
chains of 5,156 flops (5,159 on chain 7) with none wrong, and left test
mode in each of the three orders of ``rst_n`` and ``test_mode`` with no
port fault in 436 to 667 functional edges. ``make top-scan-sim-fault``
failed, as it must, on a cut scan enable in the top, in a bank, and on an
exit with the port qualifiers of both levels held open (one port fault).

5 Not run
=========

The DRC deck ran on 270 of the die's 1,350 windows. The PLL and the event
file macros are black boxes in DRC and LVS, and the banks were traced to
their pins only. The scan simulations run without cell delays.
