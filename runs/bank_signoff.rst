..
   ==========================================================================
   bank_signoff.rst           Sign-off of the routed bank
   ==========================================================================

======================================
Sign-off of the routed bank (bank_11)
======================================

1 Verdict
=========

bank_11 is the bank laid out from the RTL of commit 01810c4, which adds the
port qualifier and keeps it out of scan (datasheet 7.3.1), on the floorplan
of bank_10. The whole run (``signoff run signoff/sched_bank.toml -j 8
--record``, 21 minutes) passed every check and recorded its figures in
``runs/signoff.csv``::

  SIGNOFF PASS sched_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The gate-level run of test mode, which had failed on bank_10, now passes
on the synthesized and the routed netlist from three random starts and from
all ones. Its second exit from test mode still lowers ``rst_n`` and
``test_mode`` on the same edge. The first whole run on bank_11 failed
because the routed DEF and GDS that it read were still those of bank_10
(only the views had been rebuilt), so equivalence, the RTL check and that
run failed; ``make bank-gds`` then wrote them, and the checks passed.

2 Timing
========

The worst slack of each check is given below, in the functional mode. The
shift mode has the same hold figures and 9 ns more setup slack.

=============  ===========  ===========  ===========  =====================================================
Check          SS           TT           FF           Worst path at the corner named
=============  ===========  ===========  ===========  =====================================================
Setup          +67.5 ps     +205.6 ps    +272.4 ps    SS: ``disp_ready`` to the append buffer's
                                                      ``valid_q[1]``
Hold           +35.6 ps     +20.7 ps     +7.4 ps      FF: a head's ``word_q[57]`` to the scan input of
                                                      another head's
Output setup   +170.1 ps    +252.2 ps    +300.0 ps    the port qualifier to ``dequeue_valid``
Output hold    +111.1 ps    +71.8 ps     +50.1 ps     FF: ``disp_data[7]``
=============  ===========  ===========  ===========  =====================================================

The clock figures, with the targets that the bank holds itself to, are
these.

==================================  ===========  ======================
Figure                              Measured     Target
==================================  ===========  ======================
Mean clock arrival at SS            228.2 ps     about 280 ps or less
Mean clock arrival at TT            167.6 ps     --
Mean clock arrival at FF            134.8 ps     --
Skew                                21.2 ps      small
Clock slew at TT                    29.0 ps      60 ps
Port registers from the mean, SS    9.8 ps       50 ps
Port registers from the mean, FF    9.2 ps       50 ps
==================================  ===========  ======================

3 Layout and supply
===================

The router's checker, the trace for opens and shorts and the GDS against
the database found nothing. Sign-off's DRC check ran the flow's deck of
258 rules on 36 of the die's 121 windows and found no marker in a rule
that it judges (``drc_violations`` 0). It also counted 21,230 markers in
13 rules that stock blocks break too, which it does not judge
(``drc_stock_markers``). Most of them are via enclosure markers of
V4.M5.AUX.2 (8,220), V5.M6.AUX.2 (4,231) and V2.M3.AUX.2 (3,907).

The workload's power is 10.82 mW. The two queue macros draw 5.63 mW at
their own Liberty figures, nearly all of it on their clock pins, sign-off
adds the specification's estimate of 2.0 mW for each macro (4.0 mW), and
the logic draws 1.19 mW (``measure_10.rst``, section 1). The static drop
at that power is fed at the crossings of the top's M7 straps::

  drop/VDD | 0.23286 % (at most 0.5), 1.63 mV at u_body.u_descriptor_sram.u_macro (69.704, 80.688)
  drop/VSS | 0.25714 % (at most 0.5), 1.8 mV at u_body.u_wait_sram.u_macro (69.704, 22.944)

Every third M6 track clear of the supply straps, 455 in all, is kept for
the top and open in the abstract (``bank_09.rst``).

==================================  ===========
Figure                              Value
==================================  ===========
Placed cells                        23,335
Cell area                           3,634 um2
Utilization, sign-off (with taps)   52.0%
Utilization, specification's count  51.5%
Die area (goal at most 10,600)      10,570 um2
Wire length                         155,833 um
Router violations, DRC violations   0, 0
==================================  ===========

The specification counts cells and macros over the core area, without
taps (``make check-targets``). The sign-off run counts the taps as well.

4 Function
==========

The testbench passed every run on the RTL, caught 30 of 30 mutants (20 of
20 in control logic) and covered 188 of 188 lines and 77 of 77 branches of
the bank, the port qualifier included. The gate simulation passed all 24
items.

5 Own checks
============

The project's own checks of the bank gave the results below, on the same
build.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Scan flush of the routed netlist            pass, 4,637 bits through four chains
                                            (1,142, 1,143, 1,143, 1,143 flops)
Scan flush with one scan enable tied low    fails as it must, 585 of 4,637 bits wrong
Floorplan and scan check, placed DEF        pass, 49.0% utilization, SLVT 3.2%,
                                            455 of 1,368 M6 tracks kept for the top,
                                            the port qualifier out of the chains
Proof of the placed netlist against RTL     equal, in 5 s
Proof with one gate changed                 different, as it must
Bank utilization, routed                    51.5% (at most 52%)
Worst slack at each port group              ``doc/integration.rst`` section 6
==========================================  ==========================================

6 Not checked
=============

The queue macro has a typical view only, so paths through it and its part
of the drop are estimates. Gate simulation runs without cell delays, and
glitch power is left out. The deck ran on 36 of the die's 121 windows, and
the queue macros are black boxes in DRC and LVS, traced to their LEF pins.
