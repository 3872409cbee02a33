..
   ==========================================================================
   grade_20.rst               Both levels closed at 909 ps for release 2.0
   ==========================================================================

==============================================
grade_20: the 1.1 GHz grade, cause before fix
==============================================

1 The routed base at 909 ps
===========================

Release 2.0 constrains ``clk_core`` at 909 ps (1.1 GHz, the PLL at DIV 11)
at both levels, with the port budgets unchanged in absolute time. Before any
change to the flow, the routed layouts of release 1.3 (bank_14 and top_16)
were timed at 909 ps by static timing alone, with their own extraction:
the bank alone on its constraints, the top on the bank's timing views, and
both levels flat (``scripts/sta_endpoints.tcl``, setup at SS in ``func``).
``scripts/endpoint_classes.py`` sorted every failing endpoint by where its
path starts and ends. Hold at FF does not depend on the period and stayed at
+12.5 ps flat.

=============================================  =========  =========  ==========  ====================================================
Class (bank alone, 207 endpoints)              Endpoints  Worst ps   Stages      Worst path
=============================================  =========  =========  ==========  ====================================================
Head select (claim into the heads)             55         -47.8      16 cells    ``u_buffer.claim_q[2]`` to ``g_head[23]`` dynamic tag
Queue refill read (wait macro to a head)       5          -44.2      14 cells    ``u_wait_sram`` read data to ``g_head[7]``
Dispatch select (heads to ``disp_data``)       53         -34.4      18 cells    ``g_head[2]`` dynamic tag to ``disp_data[5]``
Append (spine word into the buffer)            74         -24.3      15 cells    ``append_word_q[142]`` to a buffer entry
Broadcast (tag compare into the heads)         17         -22.0      12 cells    ``bcast_tag_q[2][21]`` to a head's clock gate enable
Queue macro address (fetch to macro)           2          -14.5      14 cells    ``fetch_queue_q[2]`` to the wait macro's address
Dequeue report (to the spine)                  1          -3.3       2 cells     ``dequeue_queue[1]`` register to its port
=============================================  =========  =========  ==========  ====================================================

=============================================  =========  =========  ==========  ====================================================
Class (top on the bank's views, 29)            Endpoints  Worst ps   Stages      Worst path
=============================================  =========  =========  ==========  ====================================================
Cluster ready (``disp_ready`` to the bank)     6          -61.6      2 cells     ``disp4_ready`` through a 64 ps hold cell to the bank
Rename (counted range compare)                 4          -56.5      19 cells    ``data_event[1]`` to ``rename_capacity[3]``, eight RVT
                                                                                 majority cells and three hold cells in series
Provide input                                  3          -31.7      3 cells     ``prov4_data[7]`` across bank 4 to ``tail_tag[7]``
Declaration input                              16         -31.4      8 cells     ``decl_valid`` to ``task_count[0]``
=============================================  =========  =========  ==========  ====================================================

Flat, 2,158 endpoints failed: the bank's classes eight times over (head
select 464, append 592, dispatch select 424, broadcast 96, queue macro
address 16), the cluster ready class into every bank (552, -54.9 ps, to
the bank's occupancy counters and head clock gates), rename (-56.5 ps),
provide (-25.2 ps) and declaration input (-24.8 ps). No class of register
crossings or event file reads failed.

2 Fixes and the runs that made them
===================================

The first fix was the cheapest one of the issue's order: the design
synthesized and laid out afresh against the new period, so that synthesis,
placement and the repairs pick size and Vt for it.

bank_20a
  The bank rebuilt at 909 ps with no other change met setup (+41.1 ps)
  and hold (+5.4 ps) by static timing, every bank class closed by size
  and Vt. Its repair after the tree started from -223.8 ps at 4,999
  endpoints and added 1,639 buffers: 22,238 placed cells, against 21,159
  in bank_14, which put the block over its 200,000.

top_20a
  The top rebuilt on bank_20a failed 25 endpoints on its own: the
  declaration input (-35.9 ps) and the rename compare (-9.0 ps). The
  cluster ready class was gone, since the bank's side now met the
  shorter share. The placer had drawn the input buffer's ``ready_q`` and
  ``write_pointer`` 170 um up the spine toward their other loads, away
  from the declaration pins; the rename path was a ripple compare of
  eight RVT majority cells, and the repair's log said that it priced a
  percent of the period at 1.2% of area and stopped.

top_20b
  Every register of the input buffer bound to the port band under the
  event file (an inclusive region, 318 registers), and the repairs
  allowed 10% of area for a percent of the period, with the spine five
  times its cells' area free. The rename class closed. One endpoint,
  ``decl_valid`` to ``task_count[0]``, missed by 70.6 ps: the routed
  shift pass, which repairs hold without the functional setup in view,
  had put a weak delay cell on it (83 ps, and a 139 ps slew that made
  the flop's setup time 56 ps), and the setup repair set that end apart
  as out of reach.

top_20c
  On the routed database, each delay cell on the worst path of an end
  that still misses setup is swapped for the buffer of its Vt that gives
  that end the most slack while hold through it keeps its margin: two
  cells, setup +4.7 ps at the top and +12.2 ps flat, hold +2.9 ps in
  shift at the top.

top_20d
  Power sign-off runs the workload with the main clock at the
  constraints' period, and the testbench keeps PLL_DIV at 10, so its
  reference runs at 9.09 ns there and ``clk_ref`` is now constrained at
  that period. Rebuilt on that constraint, the top met setup by
  +20.3 ps (flat +23.4 ps) and hold by +13.2 / +12.9 ps in ``func`` and
  ``shift`` with no swap needed.

bank_20
  Setup repaired without the buffering move (size, Vt, buffer removal,
  pin swaps and rebuilt cones): 494 buffers where bank_20a had 1,639,
  21,328 placed cells, setup +41.0 ps and hold +8.5 ps by static timing.

top_20e
  The top on bank_20 missed one endpoint by 9.8 ps at the top and 3.3 ps
  flat: ``scan_in[6]`` to bank 6's first chain in ``func``, where the top
  has 150 ps of the block's 479 ps for the port buffer and 400 um of
  spine. The port buffer that the top puts back after the tree and keeps
  from the repairs was an RVT BUFx4 and took 61 ps of it; the routed
  repair sized the spine's inverters and stopped at -9.1 ps.

top_20s
  The port buffers in SLVT. Its whole sign-off passed every check at
  both levels, with setup +0.2 ps (``decl_data[16]`` to the input
  buffer) and hold +2.7 ps (shift, FF), but the project's own room check
  failed: the declaration input's bound is a region that detailed
  placement keeps other cells out of, and it had moved the spare group
  that 1.2 placed in the port band (``spare_g039``) to the channel between
  the event file macros, where M3 round it was 29% free against the
  plan's 30%.

top_20f
  A spare group whose centre lies in a region joins the region's group
  and stays there. Room met (least 0.59 on M2 and 0.64 on M3), but two
  declaration inputs missed setup by 2.7 ps at the top: each path
  carried two delay cells (76 and 62 ps at SS) with 47 ps of hold slack
  through them in ``func`` and 39 ps in ``shift``. The swap had not seen
  them, because their ends met setup before the new wires were routed.

top_20g
  The swap takes every end within the repair's 15 ps of setup margin and,
  for each delay cell, the slowest stronger delay cell or buffer that
  brings the end to that margin, keeping 10 ps of hold beyond the margin
  in ``func``, since shift hold on these inputs read 8 ps lower (a first
  form, which took the buffer with the most slack, left flat shift hold at
  -0.1 ps). 116 cells were swapped, and static timing met setup and hold
  at the top and flat. Sign-off's own extraction then failed setup from
  ``scan_in[6]`` and ``scan_in[7]`` to banks 6 and 7 by 5.5 and 9.2 ps in
  ``func``: the top's share of those paths is 150 ps (400 ps outside the
  block, 329 ps inside the bank) for a port buffer and 400 um of spine.

top_20
  In ``func`` ``scan_en`` is 0, which holds every scan flop on its D
  input, so setup from ``scan_in`` is false there; its hold stays timed.
  The proof is ``make scan-enable-check``, which follows every scan
  flop's enable and every bank's ``scan_en`` pin back through buffers and
  inverters in the routed netlists of both levels and requires
  ``scan_en`` (or a tie-low, for spare flops) with an even number of
  inversions; it fails on a netlist with one enable taken from a D net.
  The functional repair on the routed database reads the same
  constraints, so the layout changed from that stage on. Sign-off's slack
  check passed (setup +10.3 ps, hold +12.0 ps in ``func`` and +8.5 ps in
  ``shift``), and so did every target of ``make check-targets``.

3 Results
=========

The figures of 2.0 come from bank_20's whole sign-off run, top_20's
record run (sign-off's checks other than DRC, LVS, the function checks and
equivalence, which the release run adds) and ``make check-targets`` on
top_20; those of 1.3 from its release run. The release run of 2.0
repeats them (``release_20.rst``).

==========================================  ===================  ===================
Figure                                      1.3 (1,000 ps)       2.0 (909 ps)
==========================================  ===================  ===================
Setup at SS, bank, sign-off                 +51.3 ps             +48.5 ps
Hold at FF, bank, sign-off                  +12.6 ps             +7.7 ps
Setup at SS, top, sign-off                  +27.2 ps             +10.3 ps
Hold at FF, top, sign-off (func / shift)    +12.1 ps             +12.0 / +8.5 ps
Flat setup at SS, ``func``                  +33.7 ps             +8.1 ps
Flat hold at FF, ``func`` / ``shift``       +12.5 / +12.5 ps     +10.2 / +10.2 ps
Clock insertion from the PLL, SS            477.9 ps             451.7 ps
Skew across partitions                      39.6 ps              30.4 ps
Forwarded clock against the mean            441.0 / 424.7 ps     400.1 / 402.0 ps
Bank utilization (specification's count)    51.4%                51.4%
Placed cells, spares aside                  197,583              199,360
Bank placed cells                           21,159               21,328
Top placed cells                            28,311               28,736
SLVT share, all cells                       1.9%                 6.5%
Vt mix, bank (RVT / LVT / SLVT)             --                   18,377 / 2,152 / 1,249
Vt mix, top (RVT / LVT / SLVT)              --                   24,356 / 3,009 / 3,419
Delay cells (HB), bank / top                1,042 / 2,068        1,037 / 2,184
Hold cells added by hold repair, bank/top   737 / 1,106          697 / 1,167
Power at TT, workload                       63.2 mW              64.7 mW
Power at TT, busiest queues (``chains``)    63.6 mW              65.3 mW
Drop VDD / VSS, workload                    1.06 / 1.16%         1.21 / 1.49%
Drop VDDPLL / VSSPLL                        0.08 / 0.64%         0.08 / 0.64%
Drop VDD / VSS, busiest queues              1.08 / 1.19%         1.27 / 1.55%
Spare reach, bank / top                     19.0 um (top)        18.8 / 19.4 um
Free M2 / M3 round a group, least, top      0.59 / 0.60          0.59 / 0.64
Free M2 / M3 round a group, least, bank     --                   0.43 / 0.60
Wire, top                                   313,054 um           316,730 um
Die                                         128,405 um2          128,405 um2
==========================================  ===================  ===================

Hold repair is counted by the cells it named ``hold``: 697 in each bank and
1,167 at the top, against 737 and 1,106 in 1.3. The SLVT cells went where
the repairs put them, on the failing classes above, and no class of cells
was swapped as a whole. Power is signed off with the workload's reference
at 9.09 ns, so that ``clk_core`` runs at the constraints' 909 ps as
sign-off's power check requires; 1.3's figure is at 1.0 GHz. The busiest
queues are measured by ``make full-queue-power`` on the bench run whose
queue macros are read and written most (``test=chains``), at the same
reference, on top_20's layout; drop there is both levels' together, with
the PLL's rails at 0.08 / 0.64%. The outline,
the die of 128,405 um2 and the pin places of 1.2 are kept at both levels.

4 Open and unchecked
====================

* The margins are small: sign-off setup +10.3 ps at the top (the
  declaration inputs), flat setup +8.1 ps, and hold +8.5 ps in shift at
  FF. The declaration inputs carry a window of about 330 ps for setup and
  a hold requirement in shift that the repairs meet with delay cells.
* The top's routed repair runs ``shift`` before ``func``, and the swap of
  delay cells judges hold in ``func`` only, with 10 ps kept for shift;
  shift hold is judged afterwards by sign-off and flat timing alone.
* Setup from ``scan_in`` is not timed in ``func``; the proof rests on the
  structure of the routed netlists (``make scan-enable-check``), not on a
  simulation.
* The margin under the block's cell bound is 640 cells.
