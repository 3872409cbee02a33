..
   ==========================================================================
   bank_13.rst                Scan links of the clock order
   ==========================================================================

======================================
bank_13: scan links of the clock order
======================================

1 Cause
=======

The review of the changes of release 1.1 (design review, H1) measured the
links of the scan chains of bank_12e from flop to flop, as the distance
between the cells' centres. The clock order sorted each clock net's flops
by their mean place in the chain and kept their old order within, so a net
whose flops lay in several lanes of the stitch order began and ended far
from its neighbours::

  stitch order    9,738 um, 10 links over 40 um, the longest 62.5 um
  clock order    30,084 um, 134 links over 40 um, the longest 103.9 um

Every long link hangs on a functional output net at 1 GHz.

2 Fix and trials
================

Each run of flops is now laid from the chain's end so far, and a clock
net's flops follow each other, each time the nearest left. Two rules for
the next clock net were built to GDS on the core of bank_12.

==========  ===========================================  =======  ========  ======  =======  =======
Run         Next clock net                               Links    Rising    Scan    Placed   Setup
                                                         (mm)     links     hold    cells    (ps)
==========  ===========================================  =======  ========  ======  =======  =======
bank_12     by the mean place of its flops               30.1     --        107     21,212   +29.1
bank_13a    the one with the nearest flop                14.3     about     --      21,314   +40.9
                                                                  200
bank_13     of those within 10 um of the nearest, the    15.7     126       236     21,337   +65.2
            latest no later than the net before, else
            the latest
==========  ===========================================  =======  ========  ======  =======  =======

Links count the four chains from flop to flop, rising links the links
between two clock nets with a later clock at the capturing flop, of 403
such links in each run. Scan hold cells are those on paths that end at a
scan input (``scripts/hold_paths.tcl``), and setup is that of the bank's
timing view at SS. The first order had the fewest scan hold cells, because
its long links gave the delay themselves. bank_13 halves the links against
it and keeps the rising links to a third of those between clock nets, for
129 more hold cells. The reach of 10 um takes in a leaf's neighbours, whose
flops lie within some 6 um of each other; a reach of 20 um, tried on the
clock tree database of bank_13a, gave 163 rising links and 16.4 mm.

3 Results
=========

bank_13 is the bank of release 1.1. Its whole sign-off run is summarized
in ``bank_signoff.rst``.

==================================  ============  ============
Figure                              bank_12       bank_13
==================================  ============  ============
Placed cells                        21,212        21,337
Hold repair cells                   693           839
Timing repair cells                 604           501
Design repair cells                 696           764
Scan links                          30.1 mm       15.7 mm
Setup at SS, timing view            +29.1 ps      +65.2 ps
Hold at FF, timing view             +14.7 ps      +13.2 ps
==================================  ============  ============

The counts of repair cells move by a few hundred from one layout to the
next with no change of their own, as the trials of ``bank_12.rst`` show,
so the difference of 125 placed cells between bank_12 and bank_13 is not
read as a cost of the order alone.

4 Not checked
=============

The rules were compared on one layout each. bank_13a was not signed off,
and its scan hold cells were not classed.
