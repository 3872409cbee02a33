..
   ==========================================================================
   top_signoff.rst            Sign-off of the routed top level
   ==========================================================================

=========================================
Sign-off of the routed top level (top_06)
=========================================

1 Verdict
=========

The whole run (8 jobs, 46 minutes) read the routed top of top_06 with the
eight banks of the bank's build of 09:34, and recorded its figures in
``runs/signoff.csv``. Every check passed but two, which stand in
``signoff/pending``::

  SIGNOFF OPEN kinsale_tsu (not signed off): 27 passed; open: gatesim, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Gate simulation fails in every run from random starts 1 to 3, where the
bank's assertion a_arrive_queue fires at the first clk_core edge, before
the core reset from the top has reached the bank. The levels check finds
no whole run of the bank on its current GDS, since the bank's last run
(OPEN) judged the GDS before its rebuild and the RTL before the test-mode
reset selects came in. The top is therefore not signed off.

The run of top_05 before it failed on two open items that no longer
failed (mutants and the reset crossing), whose rows were then removed.

2 Timing
========

The worst slack of each check is given below, from extracted wires with 5%
derates, the banks timed by their views.

=========  ========  ==========  ==========  ==========  =============================================
Mode       Check     SS          TT          FF          Worst path
=========  ========  ==========  ==========  ==========  =============================================
func       setup     +22.5 ps    +183.4 ps   +237.9 ps   SS: ``disp6_ready`` into bank 6
func       hold      +26.2 ps    +17.0 ps    +12.1 ps    FF: ``append_word_a1[26]`` to the assembly
                                                         buffer's ``wait_body_q[12]``
shift      setup     +710.1 ps   +810.7 ps   +866.3 ps   SS: LOCK to the lock synchronizer
shift      hold      +26.2 ps    +17.0 ps    +12.1 ps    as func
=========  ========  ==========  ==========  ==========  =============================================

Flat timing of both levels, each bank read from its own netlist and
extraction (``make top-flat-timing``), gave the figures below.

=============  ==========  ===========================================================
Mode, corner   Slack       Worst path
=============  ==========  ===========================================================
func, SS       +25.5 ps    inside the declaration stage
func, FF       +5.6 ps     inside each bank, ``append_word_q[33]`` to the append buffer
shift, SS      +707.2 ps   LOCK to the lock synchronizer
shift, FF      +5.6 ps     as func
=============  ==========  ===========================================================

3 Clocks and power
==================

The clock figures of the run and of the flat check are these.

=========================================  ===========  ==================
Figure                                     Measured     Target
=========================================  ===========  ==================
Mean clk_core arrival at the top, SS       413.7 ps     --
Latest register, flat, SS, late            452.9 ps     at most 590 ps
Skew across partitions, flat, SS           31.5 ps      at most 100 ps
Skew of the top's registers, SS            26.1 ps      --
Port registers from the mean, SS           20.5 ps      30 ps
clk_core_out against the registers' mean   +19.7 ps     within 30 ps
Clock slew at TT                           22.8 ps      at most 60 ps
=========================================  ===========  ==================

The flat check puts the mean register latency of every partition between
398.3 ps (bank 7) and 410.6 ps (bank 0) at SS, with the top's at 408.5 ps.
The bank clock pins see the clock about 215 ps after the PLL output,
against the 310 ps allowed, and the banks' own trees add about 195 ps.

Power on the workload is 107.1 mW at TT, 87.7 mW of it the banks at their
own run's figure. The static drop at the top, fed at the bumps alone, is
1.29% on VDD, 1.37% on VSS, 0.08% on VDDPLL and 0.64% on VSSPLL, each
under the top's share of 2.0%.

4 Project's own checks
======================

``make check-targets`` first saw each check fail on its bad input in
``tests/cases``, and then gave the figures below on the final layouts.

=============================  ================  ================  ======
Target                         Measured          Limit             Result
=============================  ================  ================  ======
Flat setup, func and shift     +25.5 ps          0                 pass
Flat hold, func and shift      +5.6 ps           0                 pass
Clock insertion                452.9 ps          590 ps            pass
Skew across partitions         31.5 ps           100 ps            pass
Forwarded clock from the mean  19.7 ps           30 ps             pass
Bank utilization               56.8%             52%               fail
Channels between banks         8.64 um, plain    10 um             pass
SLVT share, all levels         3.9%              35%               pass
Static drop, VDD, both levels  1.54%             2.5%              pass
Static drop, VSS, both levels  1.60%             2.5%              pass
Static drop, VDDPLL            0.08%             2.0%              pass
PLL halo                       0 cells, 0 nets   none              pass
=============================  ================  ================  ======

The bank's utilization is a figure of the bank's layout. Its core was
sized at 52.2% from synthesis, and the clock tree and repairs added 4.6
points. It stands in ``signoff/pending``. The drop adds the bank's own
0.25% (VDD) and 0.23% (VSS) to the top's. Power and drop rest on the
estimated macro powers, 2.0 mW for each queue macro and 1.5 mW for each
event file macro, and are estimates.

5 Not run
=========

The DRC deck ran on 250 of the die's 1,247 windows. The PLL and the event
file macros are black boxes in DRC and LVS, and the banks were traced to
their pins only. No scan shift simulation of the top's eight chains was
run.
