..
   ==========================================================================
   bank_signoff.rst           Sign-off of the routed bank
   ==========================================================================

======================================
Sign-off of the routed bank (bank_13)
======================================

1 Verdict
=========

bank_13 is the bank of release 1.1, laid out by the flow of commit 7364132
from the RTL of commit fe6ca8d, whose queue macros are clocked through
their own clock gates (datasheet 8.3). The whole run (``make bank-signoff
SIGNOFF_FLAGS=--record``, 8 jobs, 11 minutes) passed every check and
recorded its figures in ``runs/signoff.csv``::

  SIGNOFF PASS sched_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The sign-off of bank_11, the bank of release 1.0, is kept in the history
of this file; its figures stand beside bank_13's below.

2 Timing
========

The worst slack of each check is given below, in the functional mode. The
shift mode has the same hold figures and 9 ns more setup slack.

=============  ===========  ===========  ===========  =====================================================
Check          SS           TT           FF           Worst path at the corner named
=============  ===========  ===========  ===========  =====================================================
Setup          +77.7 ps     +207.1 ps    +277.6 ps    SS: the body's ``fetch_queue_q[2]`` to the descriptor
                                                      macro's ``addr_in[4]``
Hold           +33.7 ps     +20.6 ps     +12.8 ps     FF: a head's ``dynamic_q[1][4]`` to the scan input of
                                                      another head's
Output setup   +158.6 ps    +235.7 ps    +279.6 ps    the port qualifier to ``append_credit``
Output hold    +105.6 ps    +74.5 ps     +56.0 ps     FF: the append buffer's ``valid_q[0]`` to
                                                      ``scan_out[3]``
=============  ===========  ===========  ===========  =====================================================

The clock figures, with the targets that the bank holds itself to, are
these.

==================================  ===========  ===========  ======================
Figure                              bank_11      bank_13      Target
==================================  ===========  ===========  ======================
Mean clock arrival at SS            228.2 ps     224.1 ps     about 280 ps or less
Mean clock arrival at TT            167.6 ps     165.8 ps     --
Mean clock arrival at FF            134.8 ps     133.5 ps     --
Skew                                21.2 ps      23.1 ps      small
Clock slew at TT                    29.0 ps      25.7 ps      60 ps
Port registers from the mean, SS    9.8 ps       12.8 ps      50 ps
Port registers from the mean, FF    9.2 ps       8.6 ps       50 ps
==================================  ===========  ===========  ======================

3 Layout and supply
===================

The router's checker, the trace for opens and shorts and the GDS against
the database found nothing. Sign-off's DRC check ran the flow's deck of
258 rules on 36 of the die's 110 windows and found no marker in a rule
that it judges (``drc_violations`` 0). It also counted 23,776 markers in
14 rules that stock blocks break too, which it does not judge
(``drc_stock_markers``). Most of them are via enclosure markers of
V4.M5.AUX.2 (8,624), V5.M6.AUX.2 (5,251) and V2.M3.AUX.2 (4,040).

The check was run on four further draws of windows, each alone (``signoff
run signoff/sched_bank.toml --only drc --seed N -j 2``, with its own
output folder, the four side by side), on the same GDS.

=======  =========  ==================  ======================================
Draw     Verdict    Judged markers      Markers in rules that stock blocks
                                        break, not judged
=======  =========  ==================  ======================================
whole    pass       0                   23,776 in 14 rules
seed 1   pass       0                   23,701 in 13 rules
seed 2   pass       0                   23,813 in 11 rules
seed 3   pass       0                   24,642 in 14 rules
seed 4   pass       0                   23,266 in 14 rules
=======  =========  ==================  ======================================

Each draw checks 36 windows. Named by the 10 um square that holds the
centre of their cells' boundary shapes, the five draws together took in
68 windows with cells (``scripts/drc_windows.py``). The windows over the
queue macros hold no cells, and the macros are black boxes in DRC.

The workload's power is 5.50 mW at TT, against 10.82 mW for bank_11. The
two queue macros' clock gates stay shut on the workload, since its tasks
never reach a queue's body, so the macros draw only their leakage
(0.26 mW), and sign-off adds the specification's estimate of 2.0 mW for
each macro (4.0 mW). The clock tree draws 0.71 mW, the registers 0.35 mW
and the other cells 0.19 mW. The static drop at that power is fed at the
crossings of the top's M7 straps::

  drop/VDD | 0.11386 % (at most 0.5), 0.797 mV at clkbuf_leaf_10_clk_core (63.18, 51.03)
  drop/VSS | 0.12443 % (at most 0.5), 0.871 mV at clkbuf_leaf_10_clk_core (63.18, 50.76)

Every third M6 track clear of the supply straps, 455 in all, is kept for
the top and open in the abstract (``bank_09.rst``).

==================================  ===========  ===========
Figure                              bank_11      bank_13
==================================  ===========  ===========
Placed cells                        23,335       21,337
Cell area                           3,634 um2    3,465 um2
Utilization, sign-off (with taps)   52.0%        52.1%
Utilization, specification's count  51.5%        51.6%
Die area (goal at most 10,600)      10,570 um2   10,212 um2
Wire length                         155,833 um   155,199 um
Router violations, DRC violations   0, 0         0, 0
Power at TT on the workload         10.82 mW     5.50 mW
==================================  ===========  ===========

The specification counts cells and macros over the core area, without
taps (``make check-targets``). The sign-off run counts the taps as well.

4 Function
==========

The testbench passed every run on the RTL, caught 30 of 30 mutants (20 of
20 in control logic) and covered 188 of 188 lines and 77 of 77 branches of
the bank. The gate simulation passed all 24 items on the synthesized and
the routed netlist, with the gated macro clocks.

5 Own checks
============

The project's own checks of the bank gave the results below, on the same
build.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Scan flush of the routed netlist            pass, 4,637 bits through four chains
                                            (1,142, 1,143, 1,143, 1,143 flops)
Scan flush with one scan enable tied low    fails as it must, 1,153 of 4,637 bits
                                            wrong
Floorplan and scan check, placed DEF        pass, 50.4% utilization, SLVT 3.0%,
                                            455 of 1,368 M6 tracks kept for the top,
                                            the port qualifier out of the chains
Proof of the placed netlist against RTL     equal, in 6 s
Proof with one gate changed                 different, as it must
Bank utilization, routed                    51.6% (at most 52%)
Worst slack at each port group              ``doc/integration.rst`` section 6
==========================================  ==========================================

6 Not checked
=============

The queue macro has a typical view only, so paths through it and its part
of the drop are estimates. Gate simulation runs without cell delays, and
glitch power is left out. Each DRC draw ran on 36 of the die's 110
windows, 68 different windows with cells in all five, and the queue
macros are black boxes in DRC and LVS, traced to their LEF pins. The power
figure holds for the workload's accesses: a workload that spills queues
into the macros brings their clock power back in proportion.
