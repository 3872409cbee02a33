..
   ==========================================================================
   bank_02.rst                Denser M5 supply straps in the bank
   ==========================================================================

=========================================
bank_02: denser M5 supply straps
=========================================

1 Cause
=======

In bank_01 the estimated static drop reached 0.66% on VDD and 0.79% on VSS,
over the bank's 0.5% share. It was local: the average drop was 0.4 mV, and
the worst pins were clock gates whose current flows along the thin M1 and
M2 rails for up to 2.7 um to the nearest via stack.

2 Fix
=====

The M5 straps of the core grid were moved from a 5.4 um to a 2.7 um pitch,
so that no rail runs more than 1.35 um to a stack. They take 11% of the M5
tracks instead of 6%. The M6 straps stay at 5.4 um. Nothing else changed,
and the same netlist was placed again.

3 Results
=========

The table compares the two runs under the same estimate (SS, activity 0.2,
supply at the M6 pins).

==========================  ===========  ===========
Figure                      bank_01      bank_02
==========================  ===========  ===========
M5 strap pitch              5.4 um       2.7 um
Worst drop, VDD             0.66%        0.51%
Worst drop, VSS             0.79%        0.53%
Average drop, VDD           0.062%       0.026%
Placed worst slack (SS)     83.3 ps      83.7 ps
Utilization                 54.2%        54.2%
==========================  ===========  ===========

A trial global route of the placed bank (before the clock tree, with a
third of M6 taken off for the top) used 25% of the tracks overall and 40%
of M6. Six gcell edges on M6 stayed one track over the reduced capacity,
all with free tracks left, and the tightest area was the mouth of the gap
between the macros on the east side (85%)::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  M6              116934         47191           40.36%             1 /  0 /  6
  [INFO GRT-9011] Tightest area (91.2, 45.6) (93.5, 47.9) um: 85% of what detailed routing can fill

4 Open
======

The worst drop is still 0.01 to 0.03 points over the share, at clock gates
that drive an unbuffered net before the tree. The estimate has to be made
again once the tree spreads that current over its buffers, and sign-off's
own drop check (typical corner, workload activity) decides.
