..
   ==========================================================================
   top_signoff.rst            Sign-off of the routed top level
   ==========================================================================

=========================================
Sign-off of the routed top level (top_09)
=========================================

1 Verdict
=========

The whole run (``signoff run signoff/kinsale_tsu.toml -j 8 --record``, 47
minutes) read the routed top of top_09 with the eight banks of bank_10,
judged it against the frozen RTL of commit 62b6a35, and recorded its
figures in ``runs/signoff.csv``. Every check of its own passed, and the
levels check stays open, since the bank's own whole run is OPEN::

  SIGNOFF OPEN kinsale_tsu (not signed off): 28 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults, record

The testbench caught 28 of 30 mutants (20 of 20 in control logic) and
covered every line and branch. Gate simulation passed all 24 items on both
netlists, from three random starts and from all ones. An earlier run on the RTL of commit 78b423d had
failed every item from random start 1, where the bank's registered reset
came up high for one cycle, armed the bank's checks, and ``a_arrive_queue``
fired at 18 ns on inputs that no reset had reached. The checks now start
only when a reset of two cycles or more ends. The run before this one
passed the same items, but failed the gate simulation check all the same,
on the stale pending row that had listed them. The top is therefore not
signed off.

2 Timing
========

The worst slack of each check is given below, from extracted wires with 5%
derates, the banks timed by their views.

=========  ========  ==========  ==========  ==========  =============================================
Mode       Check     SS          TT          FF          Worst path
=========  ========  ==========  ==========  ==========  =============================================
func       setup     +12.8 ps    +172.9 ps   +232.1 ps   SS: ``disp3_ready`` into bank 3
func       hold      +31.2 ps    +18.4 ps    +12.4 ps    FF: a scan input of the register port's
                                                         read data
shift      setup     +798.2 ps   +869.6 ps   +907.6 ps   SS: LOCK to the lock synchronizer
shift      hold      +30.7 ps    +18.4 ps    +10.6 ps    FF: ``disp1_ready`` to the dispatch counter
=========  ========  ==========  ==========  ==========  =============================================

Flat timing of both levels, each bank read from its own netlist and
extraction (``make top-flat-timing``), gave the figures below.

=============  ==========  ===========================================================
Mode, corner   Slack       Worst path
=============  ==========  ===========================================================
func, SS       +15.6 ps    ``disp2_ready`` to the append buffer of bank 2
func, FF       +9.3 ps     inside each bank, from one head's word register to the
                           next head's scan input
shift, SS      +798.1 ps   LOCK to the lock synchronizer
shift, FF      +9.3 ps     as func
=============  ==========  ===========================================================

The worst setup paths at SS all start at the ``dispN_ready`` ports, whose
400 ps outside the block leave the bank's ``disp_ready`` input the rest. The
bank's views of bank_10 ask 6 to 17 ps more setup there than those of
bank_08, on which top_07 had +38.1 ps (``bank_09.rst``).

3 Clocks and power
==================

The clock figures of the run and of the flat check are these.

=========================================  ===========  ==================
Figure                                     Measured     Target
=========================================  ===========  ==================
Mean clk_core arrival at the top, SS       414.1 ps     --
Latest register, flat, SS, late            460.6 ps     at most 590 ps
Skew across partitions, flat, SS           53.0 ps      at most 100 ps
Skew of the top's registers, SS            26.2 ps      --
Port registers from the mean, SS           12.1 ps      30 ps
clk_core_out against the registers' mean   -8.3 ps      within 30 ps
Clock slew at TT                           28.0 ps      at most 60 ps
=========================================  ===========  ==================

The flat check puts the mean register latency of the lower four banks at
413 to 414 ps and of the upper four at 399 to 400 ps at SS, with the top's
at 409.6 ps. The 53.0 ps spread runs from the earliest register of bank 7
(374.7 ps) to the latest of bank 0 (427.7 ps).

Power on the workload is 106.3 mW at TT, 87.2 mW of it the banks at their
own run's figure. The static drop at the top, fed at the bumps alone, is
1.29% on VDD, 1.35% on VSS, 0.08% on VDDPLL and 0.64% on VSSPLL, each
under the top's share of 2.0%.

4 Project's own checks
======================

``make check-targets`` first saw each check fail on its bad input in
``tests/cases``, and then gave the figures below on the final layouts.

=============================  ================  ================  ======
Target                         Measured          Limit             Result
=============================  ================  ================  ======
Flat setup, func and shift     +15.6 ps          0                 pass
Flat hold, func and shift      +9.3 ps           0                 pass
Clock insertion                460.6 ps          590 ps            pass
Skew across partitions         53.0 ps           100 ps            pass
Forwarded clock from the mean  8.3 ps            30 ps             pass
Bank utilization               51.7%             52%               pass
Channels between banks         8.64 um, plain    10 um             pass
SLVT share, all levels         2.5%              35%               pass
Static drop, VDD, both levels  1.52%             2.5%              pass
Static drop, VSS, both levels  1.61%             2.5%              pass
Static drop, VDDPLL            0.08%             2.0%              pass
PLL halo                       0 cells, 0 nets   none              pass
=============================  ================  ================  ======

The drop adds the bank's own 0.23% (VDD) and 0.26% (VSS) to the top's.
Power and drop rest on the estimated macro powers, 2.0 mW for each queue
macro and 1.5 mW for each event file macro, and are estimates.

The scan shift simulation of the routed top with the eight banks' routed
netlists (``make top-scan-sim``) shifted 41,399 bits through the eight
chains of 5,157 flops (5,158 on chain 7) with none wrong, and left test
mode after two ``clk_test`` edges with ``rst_n`` low with no port fault in
443 functional edges. ``make top-scan-sim-fault`` failed, as it must, on a
cut scan enable in the top (2,715 bits wrong), in a bank (every bit wrong)
and on an exit with no edge in reset (2 port faults).

5 Not run
=========

The DRC deck ran on 270 of the die's 1,350 windows. The PLL and the event
file macros are black boxes in DRC and LVS, and the banks were traced to
their pins only. The scan simulations run without cell delays.
