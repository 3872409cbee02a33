..
   ==========================================================================
   top_signoff.rst            Sign-off of the routed top level
   ==========================================================================

=========================================
Sign-off of the routed top level (top_14)
=========================================

1 Verdict
=========

top_14 is the top of release 1.1, laid out by the flow of commit 41fecb5
on the eight banks of bank_13. Its whole run (``make top-signoff
SIGNOFF_FLAGS=--record``, 8 jobs, 35 minutes) passed every check, the
levels check on the bank's own passing run included, and recorded its
figures in ``runs/signoff.csv``::

  SIGNOFF PASS kinsale_tsu: 30 passed; not applicable: frozen, antenna,
  faults, record

The testbench caught 28 of 30 mutants (20 of 20 in control logic), with
one more proved equivalent, and covered every line and branch. The two
survivors are those of release 1.0, a forwarding-history entry and an
event file read whose data no output uses, which ``make mutant-proofs``
proves equal to the design. The gate simulation passed all 24 items on
both netlists, from three random starts and from all ones. The whole runs
of top_12 and top_13 failed, on registers that synthesis had moved and on
a fault of the scan order that changed the function (``top_11.rst``,
section 5). The sign-off of top_10, the top of release 1.0, is kept in
the history of this file; its figures stand beside top_14's below.

2 Timing
========

The worst slack of each check is given below, from extracted wires with 5%
derates, the banks timed by their views.

=========  ========  ==========  ==========  ==========  =============================================
Mode       Check     SS          TT          FF          Worst path
=========  ========  ==========  ==========  ==========  =============================================
func       setup     +36.5 ps    +154.6 ps   +218.5 ps   ``decl_valid`` to the input stage's
                                                         ``ready_q``
func       hold      +25.6 ps    +17.4 ps    +12.1 ps    FF: a provide input's ``ready_q`` to the scan
                                                         input of a spine register
shift      setup     +831.4 ps   +889.8 ps   +920.1 ps   LOCK to the lock synchronizer
shift      hold      +25.6 ps    +17.4 ps    +12.1 ps    as func
=========  ========  ==========  ==========  ==========  =============================================

Flat timing of both levels, each bank read from its own netlist and
extraction (``make top-flat-timing``), gave the figures below.

=============  ==========  ==========
Mode, corner   top_10      top_14
=============  ==========  ==========
func, SS       +16.1 ps    +30.4 ps
func, FF       +7.9 ps     +12.3 ps
shift, SS      +863.1 ps   +827.7 ps
shift, FF      +7.9 ps     +12.3 ps
=============  ==========  ==========

3 Clocks and power
==================

The clock figures of the flat check are these.

=========================================  ===========  ===========  ==================
Figure                                     top_10       top_14       Target
=========================================  ===========  ===========  ==================
Latest register, flat, SS, late            465.1 ps     460.5 ps     at most 590 ps
Skew across partitions, flat, SS           47.5 ps      36.3 ps      at most 100 ps
clk_core_out against the registers' mean   +11.7 ps     -3.0 ps      within 30 ps
Clock slew at TT                           23.6 ps      27.3 ps      at most 60 ps
=========================================  ===========  ===========  ==================

Power on the workload is 62.8 mW at TT, against 105.7 mW for top_10, on
the same basis: each bank at its own run's figure (5.50 mW, against 10.82),
and the event file macros and the PLL both at their own views' figures
and at the specification's estimates, which sign-off adds on top
(``scripts/power_breakdown.py``).

==========================================  ===========  ===========
Class                                       top_10       top_14
==========================================  ===========  ===========
Eight banks                                 86.56 mW     44.00 mW
Top registers                               5.81 mW      5.87 mW
Top clock network                           3.08 mW      2.65 mW
Top combinational cells                     1.77 mW      1.80 mW
Event file macros and PLL, own views        3.38 mW      3.39 mW
Event file macros and PLL, estimates        5.10 mW      5.10 mW
Total                                       105.71 mW    62.79 mW
==========================================  ===========  ===========

The top's 4,703 registers have no clock gate and draw 1.2 uW each; the
event file (951 registers, 1.17 mW), the occupancy counters (848, 1.02 mW)
and the tail table (603, 0.70 mW) draw most, and are the next candidates
for clock gates where their enables allow. The static drop at the top,
fed at the bumps alone, is 0.92% on VDD, 1.02% on VSS, 0.08% on VDDPLL and
0.64% on VSSPLL, each under the top's share of 2.0%.

4 Layout
========

Sign-off's DRC check ran the flow's deck on 261 of the die's 1,305 windows
and found no marker in a rule that it judges. It counted 157,277 markers in
16 rules that stock blocks break too, which it does not judge, most of
them via enclosure markers (V4.M5.AUX.2 41,950, V7.M8.AUX.2 32,150,
V6.M7.AUX.2 23,413, V2.M3.AUX.2 19,257). The check was run on four further
draws of windows, each alone and side by side with the others, on the
same GDS (``signoff run signoff/kinsale_tsu.toml --only drc --seed N -j
2``, each with its own output folder).

=======  =========  ==================  ======================================
Draw     Verdict    Judged markers      Markers in rules that stock blocks
                                        break, not judged
=======  =========  ==================  ======================================
whole    pass       0                   157,277 in 16 rules
seed 1   pass       0                   155,883 in 16 rules
seed 2   pass       0                   152,358 in 16 rules
seed 3   pass       0                   153,074 in 15 rules
seed 4   pass       0                   157,799 in 16 rules
=======  =========  ==================  ======================================

Each draw checks 261 windows. Named by the 10 um square that holds the
centre of their cells' boundary shapes, the five draws together took in
646 different windows with cells (``scripts/drc_windows.py``).

5 Project's own checks
======================

``make check-targets`` first saw each check fail on its bad input in
``tests/cases``, and then gave the figures below on the final layouts.

=============================  ================  ================  ======
Target                         Measured          Limit             Result
=============================  ================  ================  ======
Flat setup, func and shift     +30.4 ps          0                 pass
Flat hold, func and shift      +12.3 ps          0                 pass
Clock insertion                460.5 ps          590 ps            pass
Skew across partitions         36.3 ps           100 ps            pass
Forwarded clock from the mean  3.0 ps            30 ps             pass
Bank utilization               51.6%             52%               pass
Channels between banks         8.64 um, plain    10 um             pass
PLL halo                       0 cells, 0 nets   none              pass
PLL supply                     own pins only     none other        pass
Provide pins in their band     128 of 128        all               pass
Provide links over the bank    128 of 128        all               pass
SLVT share, all levels         4.0%              35%               pass
Static drop, VDD, both levels  1.04%             2.5%              pass
Static drop, VSS, both levels  1.15%             2.5%              pass
Static drop, VDDPLL, VSSPLL    0.08%, 0.64%      2.0%              pass
=============================  ================  ================  ======

The drop adds the bank's own 0.11% (VDD) and 0.12% (VSS) to the top's.
Power and drop rest on the estimated macro powers, 2.0 mW for each queue
macro and 1.5 mW for each event file macro, and are estimates.

The scan shift simulation of the routed top with the eight banks' routed
netlists (``make top-scan-sim``) shifted 41,421 bits through the eight
chains of 5,156 flops (5,159 on chain 7) with none wrong, and left test
mode in each of the three orders of ``rst_n`` and ``test_mode`` with no
port fault in 435 to 638 functional edges. ``make top-scan-sim-fault``
failed, as it must, on a cut scan enable in the top, in a bank, and on an
exit with the port qualifiers of both levels held open (two port faults).

6 Not run
=========

Each DRC draw ran on 261 of the die's 1,305 windows, 646 different windows
with cells in all five. The PLL and the event
file macros are black boxes in DRC and LVS, and the banks were traced to
their pins only. The scan simulations run without cell delays.
