..
   ==========================================================================
   top_24.rst                 Released top laid out again for its cell count
   ==========================================================================

==========================================================
top_24: the released top within its bound of placed cells
==========================================================

1 What was measured
===================

Release 2.3 left three figures of its new layouts unmeasured: the placed
cells, power and drop on the run with the busiest queue macros, and the
shortest loss of lock caught. They were taken on the 2.3 layouts first,
rebuilt equal to their stage sums in a clone of 965467a (build of the
release run of a4e03aa). ``scripts/cell_origins.tcl`` counts the placed
cells of each level by origin, without taps, fill and decap, as the run
table counts them. It had left the lock catch's far buffer, which
``flow/kinsale_tsu/lock_catch.tcl`` places, in no class, and so failed on
every layout since 2.2, whose figures were read from the failing runs; it
now has a class of its own (layout scripts).

=====================================  ==========  ==========  ==========
Placed cells, spare cells aside        2.2         2.3         2.4
=====================================  ==========  ==========  ==========
Synthesis                              23,535      24,459      24,459
Port buffers and provide repeaters     1,369       1,362       1,362
Design repair                          1,086       902         902
Timing repair                          1,140       1,562       1,562
Hold repair                            1,441       1,322       381
Clock tree                             228         261         261
Tie cells                              21          27          27
Layout scripts (lock catch buffer)     1           1           1
Top, spare cells aside                 28,821      29,896      28,955
Bank, spare cells aside (bank_20)      21,328      21,328      21,328
Block: eight banks and the top         199,445     200,520     199,579
=====================================  ==========  ==========  ==========

The 2.3 block missed the datasheet's bound of 200,000 (section 12) by 520
cells. The derivative's 2.3 block places 8 x 28,050 + 30,826 = 255,226
cells, against 254,064 in 2.2; it has no bound.

2 Cause
=======

The 2.3 top places 1,075 cells more than 2.2's, 924 of them from
synthesis, most of these the second lowest empty queue of each bank. Of
its 1,322 hold cells, 1,043 came from the shift pass of the repair on the
routed database::

  [INFO FLW-0980] shift, before the repair, at fast: setup 832.4 ps (TNS 0.0), hold -42.7 ps (TNS -403.5)
  [INFO RSZ-0046] Found 264 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1043 hold buffers.
  [INFO FLW-0980] func, after the repair, at slow: setup 4.3 ps (TNS 0.0), hold 27.1 ps (TNS 0.0)

The 264 ends that missed the 10 ps margin lay in the declaration stage,
the provide inputs, the core registers, the register port and
``reg_rdata``. Yet 571 of the
delay cells stood on the dispatch outputs, 531 of them on those of banks
4 to 7, up to two on each bit, and none of these outputs missed the
margin: timed in the repair's own session before the repair, their worst
hold at FF was +35.2 ps in func and +36.1 ps in shift (+55.2 and +53.0
ps for bank 0). The router's hold repair, unless told otherwise, also
pads ends that already meet the margin, and the padding took the
functional setup at SS from 9.3 to 4.3 ps, which the functional pass then
won back.

3 Change
========

The layout settings of the released top set ``ECO_HOLD_PAD = 0``, which
the tools layer turns into the router's option that pads only the ends
that miss the margin. The routed database of 2.3 was taken as it stood
(floorplan, placement, clock tree and routing are unchanged, and their
stage sums equal 2.3's), and the repair on it was run again::

  [INFO RSZ-0046] Found 264 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 177 hold buffers.
  [INFO FLW-0980] func, after the repair, at slow: setup 9.3 ps (TNS 0.0), hold 27.1 ps (TNS 0.0)
  [INFO FLW-0980] func, after the repair, at fast: setup 166.0 ps (TNS 0.0), hold 10.2 ps (TNS 0.0)
  [INFO FLW-0980] shift, after the repair, at fast: setup 832.4 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)

Every end still meets the 10 ps margin in both modes, no delay cell
stands on a dispatch output, and the block places 199,579 cells, 421
under the bound. The derivative keeps the default padding
(``ECO_HOLD_PAD = 1``), so its 2.3 layout stays as signed off. A build of
the released top from synthesis with the committed flow gave the same
stage sums (``base_24_top.checksums``).

4 Figures
=========

Timing of the top is sign-off's whole run on this layout, and flat timing
is ``make check-targets`` (both from the build of commit 3a61f32's inputs;
the release run is ``release_24.rst``).

==================================  ================  ================
Figure                              top_23            top_24
==================================  ================  ================
Setup, top, SS                      +14.7 ps          +19.6 ps
Hold, top, FF, func / shift         +12.1 / +7.9 ps   +7.6 / +7.5 ps
Setup, flat, SS                     +9.3 ps           +17.6 ps
Hold, flat, FF, func / shift        +9.4 / +1.6 ps    +10.2 / +1.7 ps
Insertion from the PLL output       469.6 ps          469.6 ps
Skew across partitions              45.6 ps           45.6 ps
Drop VDD / VSS, both levels         1.37 / 1.55%      1.37 / 1.52%
Power at TT, workload               65.1 mW           65.1 mW
Cell area of the top                4,427 um2         4,374 um2
Placed cells of the block           200,520           199,579
==================================  ================  ================

The flat shift hold stays thin (+1.7 ps, on ``decl_data`` into the
declaration input), for the reason given in ``top_23.rst``: the top's
registers stand 17 ps after the mean arrival of all the block's
registers, from which the port budgets count.

The shortest loss of lock caught, summed by ``scripts/lock_catch_timing.tcl``
from the routed loads at SS (``make top-lock-catch-timing``)::

  TARGET lock_catch: shortest loss caught at SS 156.1 ps = 1.05 x (33.11 - 23.61 + 67.34 + 37.95 + 33.9) (at most 200): PASS
  q32, layout top_23_q32:
  TARGET lock_catch: shortest loss caught at SS 177.9 ps = 1.05 x (33.11 - 23.61 + 67.58 + 58.48 + 33.9) (at most 200): PASS

The catch's cells and nets are those of 2.3 at both tops. Against 2.2
(150.3 and 155.5 ps) the inverter that drives D has a longer output net:
6.3 fF at 24 queues, where 2.2 had 4.4 fF, and 14.2 fF at 32 queues, whose
routed net reaches a repair buffer 13 fF of wire away.

Power and drop on the run with the busiest queue macros (``make
full-queue-power``): of the bench runs, ``test=chains`` reads and writes
the queue macros most often, 439.0 accesses per us (``test=appends``
278.0, the workload none). On it each bank draws 5.66 mW (5.57 mW on the
workload), and the block 65.7 mW at TT (65.1 mW on the workload). The
static drops of both levels, summed as for the workload::

  net        top %  bank %  total %  limit %
  VDD        1.262   0.155    1.417      2.5  PASS
  VSS        1.408   0.159    1.568      2.5  PASS
  VDDPLL     0.080   0.000    0.080      2.0  PASS
  VSSPLL     0.637   0.000    0.637      2.0  PASS

2.2 gave 65.4 mW and the top's drop alone, 1.52% at most, on the same run.

At 32 queues, on layout top_23_q32 (build of 2.3's release run),
``test=chains`` is the busiest run too, 453.6 accesses per us. Each bank
draws 6.11 mW (6.04 mW on the workload), the block 69.5 mW (69.1 mW), and
the summed drops are 1.455% on VDD, 2.009% on VSS, 0.080% on VDDPLL and
0.637% on VSSPLL, all within their limits. 2.2 made no such run at 32
queues.


5 Found and not changed
=======================

Two causes of cells were found that this release leaves as they are,
since each would lay the tops out again from the clock tree on:

* The flow mode of the constraints gives ``scan_en`` ten ``clk_core``
  cycles, but the bound of one period on paths from ``clk_core`` to
  ``clk_ref`` takes precedence over that multicycle for the register
  port's scan flops. The timing repair after the clock tree therefore
  starts at -540 ps on paths that no mode times (func holds ``scan_en`` at
  0, shift has no crossing bound) and ends 133 ps short of them. In a
  trial build (top_24a) a bound of ten periods from ``scan_en`` to
  ``clk_ref`` in the flow mode gave 107 cells fewer and flat setup +13.8
  ps, but flat shift hold +0.8 ps, and was not taken.
* 969 repair cells stand on the 150 bits of ``append_word`` to the eight
  banks (604 from timing repair, 365 from design repair), whose paths end
  with +170 to +260 ps of setup at SS in the routed top, and +76 ps or
  more with placement wires after the clock tree. Why the timing repair
  buffered them was not found.
