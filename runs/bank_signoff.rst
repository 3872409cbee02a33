..
   ==========================================================================
   bank_signoff.rst           Sign-off of the routed bank
   ==========================================================================

======================================
Sign-off of the routed bank (bank_10)
======================================

1 Verdict
=========

The whole run (``signoff run signoff/sched_bank.toml -j 8 --record``, 15
minutes) read the routed bank of bank_10, laid out from the RTL of commit
78b423d, and judged it against the frozen RTL of commit 62b6a35, whose
netlist is the same bit for bit. It recorded its figures in
``runs/signoff.csv``. Every
check passed but the gate simulation, whose one failing run stands in
``signoff/pending``::

  SIGNOFF OPEN sched_bank (not signed off): 26 passed; open: gatesim;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank is therefore not signed off.

2 Timing
========

The worst slack of each check is given below, in the functional mode. The
shift mode has the same hold figures and 9 ns more setup slack.

=============  ===========  ===========  ===========  =====================================================
Check          SS           TT           FF           Worst path at the corner named
=============  ===========  ===========  ===========  =====================================================
Setup          +44.9 ps     +192.0 ps    +267.5 ps    SS: ``disp_ready`` to the append buffer's
                                                      ``valid_q[3]``
Hold           +34.7 ps     +19.4 ps     +8.8 ps      FF: a head's ``word_q[25]`` to the scan input of
                                                      the next head's
Output setup   +218.4 ps    +284.2 ps    +323.1 ps    ``dequeue_queue[1]``
Output hold    +110.5 ps    +71.9 ps     +50.1 ps     FF: ``scan_out[1]``
=============  ===========  ===========  ===========  =====================================================

The clock figures, with the targets that the bank holds itself to, are
these.

==================================  ===========  ======================
Figure                              Measured     Target
==================================  ===========  ======================
Mean clock arrival at SS            227.6 ps     about 280 ps or less
Mean clock arrival at TT            169.3 ps     --
Mean clock arrival at FF            137.4 ps     --
Skew                                19.0 ps      small
Clock slew at TT                    26.9 ps      60 ps
Port registers from the mean, SS    7.3 ps       30 ps
Port registers from the mean, FF    7.5 ps       30 ps
==================================  ===========  ======================

3 Layout and supply
===================

The router's checker, the trace for opens and shorts, the GDS against the
database and the flow's DRC deck found nothing. The deck's 21,229 markers
lie in rules that stock blocks break too. The static drop at the
workload's power (10.9 mW, most of it the two macros at their estimated
2 mW) is fed at the crossings of the top's M7 straps::

  drop/VDD | 0.23286 % (at most 0.5), 1.63 mV at u_body.u_descriptor_sram.u_macro (69.704, 80.688)
  drop/VSS | 0.257 % (at most 0.5), 1.8 mV at u_body.u_wait_sram.u_macro (69.704, 22.944)

Every third M6 track clear of the supply straps, 455 in all, is kept for
the top and open in the abstract (``bank_09.rst``).

==================================  ===========
Figure                              Value
==================================  ===========
Placed cells                        23,519
Cell area                           3,659 um2
Utilization, sign-off (with taps)   52.3%
Utilization, specification's count  51.7%
Wire length                         156,310 um
Router violations, DRC violations   0, 0
==================================  ===========

The specification counts cells and macros over the core area, without
taps (``make check-targets``). The sign-off run counts the taps as well,
which puts it 0.6 points higher.

4 Function
==========

The testbench passed every run on the RTL, caught 30 of 30 mutants (20 of
20 in control logic) and covered 168 of 168 lines and 69 of 69 branches of
the bank. The gate simulation passed 23 of its 24 items. The run of test
mode on the routed netlist fails from every start::

  final/test=testmode: BENCH FAIL: disp_valid 11111111 in a functional cycle after test mode

Its second exit from test mode lowers ``rst_n`` and ``test_mode`` on the
same edge. The routed bank's dispatch register still holds shift data, and
the bank clears it only on the second edge after its reset and link inputs
change, since it registers both. The integration notes (section 7) now ask
for two ``clk_test`` edges with ``rst_n`` low before ``test_mode`` falls,
and the top's scan shift simulation passes with two and fails with none.
Gating ``disp_valid`` with the ``link_open`` input would clear it at once,
but would add a path from a spine input (550 ps outside) to a cluster
output (450 ps outside) on a 970 ps budget. The run stays in the testbench
as a listed miss.

4 Own checks
============

The project's own checks of the bank gave the results below, on the same
build.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Scan flush of the routed netlist            pass, 4,637 bits through four chains
                                            (1,142, 1,143, 1,143, 1,143 flops)
Scan flush with one scan enable tied low    fails as it must, 560 of 4,637 bits wrong
Floorplan and scan check, placed DEF        pass, 49.0% utilization, SLVT 3.4%,
                                            455 of 1,368 M6 tracks kept for the top
Early sign-off of the placed DEF            ``SIGNOFF PARTIAL``, 5 of 5 checks passed
Proof of the placed netlist against RTL     equal, in 4 s, with no X left free
Bank utilization, routed                    51.7% (at most 52%)
==========================================  ==========================================

Chain 0 has an even length and shows its input at its output. The other
three are one flop longer and invert, since every SDFH stage drives QN.

5 Not checked
=============

The queue macro has a typical view only, so paths through it and its part
of the drop are estimates. Gate simulation runs without cell delays, and
glitch power is left out. The deck ran on 36 of the die's 121 windows, and
the queue macros are black boxes in DRC and LVS, traced to their LEF pins.
