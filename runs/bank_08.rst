..
   ==========================================================================
   bank_08.rst                Bank core sized from the routed cells
   ==========================================================================

=============================================
bank_08: core sized from the routed cells
=============================================

1 Cause
=======

The core of bank_07 was sized at 52% of the synthesized cells, scan flops
and taps. Once routed, the bank held 56.8% of it (the project's own count
of cells, taps and macros, without fill), against the specification's 52%::

  TARGET bank_utilization: 56.8 % (at most 52): FAIL

The clock tree, the buffering of long nets and about 2,300 hold buffers
added 245 um2 (5%) after placement, where bank_07 stood at 54.0%.

2 Fix
=====

The core was sized from the routed cells of bank_07 (5,037 um2) at 52%,
which gives 9,687 um2. The nearest outline on the grid of whole rows and M4
tracks in y and whole sites and M5 and M7 tracks in x that stays at or
below 52% is 98.496 x 99.36 um (57 x 1.728 by 46 x 2.16 um), in a die of
101.952 x 103.68 um. The macros stay flush with the north and south core
edges, so the gap between them for the broadcast and append wires grows
from 11.04 to 15.36 um. The top grows to 292.032 x 444.96 um.

The floorplan check held the placed bank within 3 points of 52%, which a
placed bank now misses by design. It now asks for the placed bank to stand
at or below 52% and at most 5 points under it.

The same build took the RTL of commit 5fdde11, whose refill read selects its
pointer by AND-OR, so the placed bank proves equal to the RTL without
letting an X take any value.

3 Results
=========

The whole sign-off run on this bank (5 jobs, 23 minutes) passed 26 checks
and failed two::

  SIGNOFF FAIL sched_bank (not signed off): 26 passed; failed: record; open: gatesim

The record check failed only because the figures of bank_07 stood in
``runs/signoff.csv``. The gate simulation failed one run on the routed
netlist, from every start::

  final/test=testmode: decl_occupancy.sv:136: Assertion failed in
  kinsale_tsu_tb.dut.u_decl_stage.u_occupancy.g_checks[3].credit_in_range

In the test mode run the testbench shifts random data through the chains
of the routed bank, which fills the bank's credit outputs, and the
declaration stage's RTL assertion fired on them. The RTL assertions now
stop in test mode and until the next reset (commit 78b423d), and start only
when a reset of two cycles or more ends (commit 62b6a35). The earlier
failures from random starts, where assertions fired before the core reset
had arrived, were gone in this run.

==============================  ============  ============
Figure                          bank_07       bank_08
==============================  ============  ============
Core (um)                       93.3 x 95.0   98.5 x 99.4
Utilization, own check          56.8%         51.0%
Utilization, sign-off           57.4%         51.6%
Setup at SS                     +45.1 ps      +67.6 ps
Hold at FF                      +7.3 ps       +8.1 ps
Mean clock arrival at SS        228.0 ps      217.4 ps
Skew                            15.6 ps       16.5 ps
Placed cells                    23,623        23,022
Drop, VDD and VSS               0.25%, 0.23%  0.23%, 0.26%
==============================  ============  ============

The top built on this bank (top_07) reached GDS with +38.1 ps of setup at
SS and +12.2 ps of hold at FF in the flow's own timing, and was not
signed off, since the M6 tracks of the top (bank_09) followed.
