..
   ==========================================================================
   top_11.rst                 Top recovery of cells and outline
   ==========================================================================

========================================
top_11: recovery of cells and outline
========================================

1 Cause
=======

The top of top_10 had 31,698 placed cells, 25,419 of them from synthesis,
against the statement of work's estimate of 16,000 (``measure_10.rst``).
Timing repair added 3,101 cells, 2,998 of them buffers and inverters that
timing-driven placement kept from its repair against ideal clocks, and
hold repair 1,670, of which 1,098 came from the shift repair on the routed
database. The top's die followed from the bank's width.

2 Synthesis
===========

The top was synthesized once with every module kept, and the cells counted
by unit. That run gave 25,688 cells, 0.1% under the flat run, with the same
4,703 flops under the same names. The table below gives the units and the
specification's estimates where it has one.

=========================  ======  =====  ========
Unit                       Cells   Flops  Estimate
=========================  ======  =====  ========
``u_occupancy``             7,079    848
``u_event_file``            5,986    951
``u_tail_table``            1,803    603
The three above            14,868  2,402    13,000
``u_assembly``              2,633    410
``u_descriptor``              961    353
``u_input``                   812    318
``u_place``                   714    161
``u_rename``                  538     70
``u_sequence``                179     23
``u_decl_stage`` itself     1,854     56
``u_provide_input0..7``       802    256
``u_provide_arbiter``         222     38
``u_reg_port``                577    195
``u_core_regs``               599    157
``u_clock_reset``              32     12
``kinsale_tsu`` itself        897    252
Total                      25,688  4,703    16,000
=========================  ======  =====  ========

The occupancy counters were the largest single item: 192 counters of four
bits with about 32 other cells each. Their update was written as an
increment, else a decrement, which built an incrementer, a decrementer and
a three-way choice for each counter. Since an append and a dequeue of one
queue in one cycle set neither ``up`` nor ``down``, one adder of +1 or -1
serves both (RTL commit 9125eb7). Synthesis settings were tried one at a
time on the RTL of release 1.0, each a whole flat synthesis, measured by
cells and by the synthesis estimate of the worst slack against 1 ns.

=================================================  ======  ======  ========
Trial                                              Cells   Change  Slack ps
=================================================  ======  ======  ========
Release 1.0, medium effort, registers kept         25,712       0       3.4
Low effort                                         25,579    -133       4.1
High effort                                        24,880    -832       2.2
Area as the goal                                   25,656     -56       0.5
Logic rebuilt in full                              25,695     -17       1.6
Rewrites that drop unobserved resets and holds     24,368  -1,344       4.8
Registers free to merge                            25,392    -320       0.7
Occupancy adder                                    23,658  -2,054       3.1
Occupancy adder, high effort                       22,693  -3,019       1.0
=================================================  ======  ======  ========

The rewrites that drop resets and holds which no output sees were proved
equal at the top, but they give up a netlist that knows every value the
RTL knows, so a gate simulation from unknown flops could show unknowns
that the RTL does not; they were not taken. Registers free to merge cost
51 RTL registers, which sign-off's RTL check pairs by name, so the
registers stay kept. A merge of the event file's read hits as whole rows
grew the top by 349 cells and was dropped. The occupancy adder was proved
equal to the former RTL unit by unit and at the top, and a copy with a
broken search for the lowest empty queue was found different in both
proofs. The top was synthesized at high effort for top_11 and top_12. On
the views of bank_12 that synthesis kept its medium-effort build, which it
rated as good, and gave 23,480 cells; on those of bank_13 it took the
high-effort build, which the RTL check could not follow (section 5), and
the top is synthesized at medium effort again.

3 Layout
========

The top takes the flow changes of the bank (``bank_12.rst``): the scan
chains in clock order after the tree, hold repair by delay cells, no
buffering kept from timing-driven placement and named port buffers. The
bank's view is 3.456 um narrower, so the die narrows by 6.912 um to
285.12 x 444.96 um, with the spine, the channels and the PLL's halo as
before. Both runs below were taken to GDS on the views of bank_12.

==============  ========  ========  ========
Origin          top_10    top_11a   top_11
==============  ========  ========  ========
Synthesis       25,419    25,668    23,459
Tie cells       24        21        21
Port buffers    1,154     1,361     1,364
Design repair   86        1,063     1,145
Timing repair   3,101     1,003     888
Hold repair     1,670     1,700     1,399
Clock tree      244       234       234
Placed cells    31,698    31,050    28,510
==============  ========  ========  ========

top_11a ran the RTL of release 1.0, and top_11 the occupancy adder at high
effort. The clock order cut the changes of clock net along the eight
chains from 1,681 to 233 in top_11. Of its 1,399 hold cells, 212 came from
the clock tree stage and 175 from the functional repair on the routed
database, and 1,012 from the shift repair there, for 116 endpoints that
missed by up to 32.6 ps at FF. In shift, ``scripts/hold_paths.tcl`` finds
39 of the hold cells on scan paths, 361 on output ports, 310 behind input
ports on the load select of input registers, 237 on flop data inputs and
49 on scan enables. The reference and core registers see ``clk_test``
within 14 ps of each other at FF (318 to 331 ps, against a mean of 333
ps), so these paths miss by the 5% derates on the long clock paths that
launch and capture do not share, and by the repair's 10 ps in hand, not by
skew. The port buffers grew by 210 over top_10. Hold repair in the clock tree
stage put delay cells at input ports and sized some port buffers down to
delay cells, and the check that follows it, which puts a port's buffer
back where repair hung logic on the port, took those for logic and put a
``BUFx4`` ahead of 204 of them (``FLW-0977``). A trial that counted a
delay cell as the port's buffer (top_11c) had 202 fewer port buffers but
216 more hold cells from the shift repair, for which the ``BUFx4`` had
given part of the delay (28,538 placed cells against 28,510), and its
functional setup after the repair on the routed database fell to +1.1 ps
at SS. The check was kept as it was.

4 Results of top_11
===================

The figures of top_11 come from the flow's extraction and the project's
checks. Its whole sign-off run passed the 27 checks that it reached, and
was stopped when bank_13 replaced its bank.

==================================  ============  ============
Figure                              top_10        top_11
==================================  ============  ============
Die                                 292.032 x     285.12 x
                                    444.96 um     444.96 um
Die area                            129,943 um2   126,867 um2
Placed cells, top                   31,698        28,510
Placed cells, block                 218,378       198,206
Flat setup, func SS                 +16.1 ps      +16.2 ps
Flat hold, FF                       +7.9 ps       +11.9 ps
Insertion from the PLL output       465.1 ps      464.8 ps
Skew across partitions              47.5 ps       42.3 ps
Forwarded clock from the mean       11.7 ps       0.9 ps
SLVT share of cells                 2.0%          1.6%
==================================  ============  ============

5 top_12 to top_14
==================

top_12 to top_14 stand on bank_13, whose scan links were laid anew
(``bank_13.rst``). On its views the top's synthesis at high effort took its
high-effort build, 22,765 cells, and top_12 came to 27,989 placed cells.
Its whole sign-off run failed the RTL check::

  fail registers: 38 of 4696 registers' next states differ from the RTL:
  u_decl_stage.u_occupancy.lowest_valid[6], u_decl_stage.u_occupancy.occupancy[647],
  u_decl_stage.u_place.append_word[0], ... and 33 more
  note: 4 registers of the RTL have no partner: u_decl_stage.candidate_queue[40], ...
  note: 4 registers of the final netlist have no partner:
  u_decl_stage.u_occupancy.lowest_queue[6][0], ...

The high-effort build had moved the lowest empty queue of bank 6 from the
declaration stage's candidate register into the occupancy unit, and the
check, which pairs registers by name, could no longer follow 38 of them.
The top is synthesized at medium effort again, which keeps every register
where the RTL has it (top_13).

top_13's whole run then failed equivalence and the gate simulation::

  fail registers: 32 of 4703 registers' next states differ from the synthesised
  netlist: u_decl_stage.u_event_file.overlay_mask_q[0], ...
  fail final/test=workload: fails from seed1, seed2, seed3, ones: ... no progress
  while waiting for declaration of task 640 (declared 35, dispatched 32, parked 0)

The same check on the DEF of each stage passed up to placement and failed
from the clock tree stage on, and on that stage built again up to the
scan order it failed with the order and passed without it. The order walks
each chain back from its scan output through buffers to the last flop. It
stepped through a buffer that design repair had put on the last flop's
output, which fed both the port and that flop's logic, and when the chain
got a new last flop, the buffer's input moved to it with the logic behind
it. top_12 had the same fault behind its RTL failure (its equivalence
check failed on six registers). The walk now stops at a buffer whose
output feeds anything else (commit 41fecb5). top_14, built with it, is the
top of release 1.1: 23,628 cells of synthesis and 28,626 placed, and the
block comes to 199,322 placed cells, 678 under the target of 200,000.

==============  ========  ========  ========  ========
Origin          top_10    top_12    top_13    top_14
==============  ========  ========  ========  ========
Synthesis       25,419    22,765    23,578    23,582
Tie cells       24        21        22        22
Port buffers    1,154     1,364     1,365     1,366
Design repair   86        1,018     979       979
Timing repair   3,101     1,233     1,147     1,135
Hold repair     1,670     1,361     1,589     1,352
Clock tree      244       227       190       190
Placed cells    31,698    27,989    28,870    28,626
==============  ========  ========  ========  ========

The classes of added cells of top_14 are named below against top_10.
Timing repair fell with the buffering that placement no longer keeps, and
design repair took part of it up. The port buffers stay, since sign-off's
electrical check asks for a buffer or a pad at every digital port, and the
hold repair of the shift mode on the routed database stays the largest
class (section 3): it holds 10 ps in hand at both corners, as the banks'
views need for flat timing, on paths whose launch and capture share little
of the clock tree.

The project's checks of top_14 on its final layout gave the figures below;
its sign-off run is summarized in ``top_signoff.rst``.

==================================  ============  ============
Figure                              top_10        top_14
==================================  ============  ============
Die                                 292.032 x     285.12 x
                                    444.96 um     444.96 um
Die area                            129,943 um2   126,867 um2
Placed cells, block                 218,378       199,322
Flat setup, func SS                 +16.1 ps      +30.4 ps
Flat hold, FF                       +7.9 ps       +12.3 ps
Insertion from the PLL output       465.1 ps      460.5 ps
Skew across partitions              47.5 ps       36.3 ps
Forwarded clock from the mean       11.7 ps       3.0 ps
SLVT share of cells                 2.0%          4.0%
==================================  ============  ============

6 Not checked
=============

The synthesis trials were judged by synthesis estimates, and only the
occupancy adder at high effort was laid out. The shift repair's hold
cells were classed by endpoint, not traced one by one, and no change of
the shift constraints or the repair's margin was tried.
