..
   ==========================================================================
   bank_q32.rst               The 32-queue bank from its first synthesis
   ==========================================================================

================================================
bank_q32: the 32-queue bank from first synthesis
================================================

1 Size
======

The derivative builds the released RTL with ``QUEUES`` at 32 (commit
8899230). Its first synthesis, at 909 ps with the released bank's
constraints, is compared below with the released bank's synthesis at the
same commit and with the estimates of the plan and the statement of work.
Areas are of standard cells, without the two queue macros (1,404.5 um2).

============================  ============  ============  ==========================
Figure                        24 queues     32 queues     Estimate at 32 queues
============================  ============  ============  ==========================
Cells after synthesis         18,742        24,342        about 26,000 placed (plan),
                                                          22,000 (statement of work)
Registers                     4,572         5,826         --
Cell area after synthesis     2,817 um2     3,645 um2     about 700 um2 more (plan)
Placed cells, spares aside    21,328        28,050        about 26,000 (plan)
============================  ============  ============  ==========================

The routed bank's placed cells are broken down by origin below
(``scripts/cell_origins.tcl`` on each final database; spares, 480 cells at
32 queues and 450 at 24, are left out of the last row).

==================  ============  ============  ==========
Origin              24 queues     32 queues     Growth
==================  ============  ============  ==========
Synthesis           18,513        24,150        +30.4%
Port buffers        283           283           0
Design repair       727           952           +31.0%
Timing repair       809           1,206         +49.1%
Hold repair         697           1,018         +46.1%
Clock tree          297           439           +47.8%
Placed, no spares   21,328        28,050        +31.5%
==================  ============  ============  ==========

Nearly all of the growth is in the heads. Each head holds about 150 flops
with its compare and clear logic, so eight more heads add 1,200 flops,
and the round-robin select, the claim decode and the body's per-queue
counters widen by a third. The statement of work's 22,000 cells per bank
stood for the planned 32 queues before any synthesis, and the released
bank at 24 queues already needs 21,328 placed cells, so the derivative
stands 30% above it, with nothing added that the function does not use.

2 Outline
=========

The bank keeps the released height of 103.68 um, its macros 22 um from the
core's east edge, its pin sides and its kept M6 tracks, and widens west in
whole steps of 1.728 um (a site, and M5 and M7 tracks). The first outline
was sized from the synthesized area by the ratio of the released bank's
routed to synthesized cell area (1.24), and one step more was needed:

===========  ===================  ===============  ======================  ===========
Run          Die (um)             Core (um2)       Cells and macros (um2)  Utilization
===========  ===================  ===============  ======================  ===========
bank_q32a    119.232 x 103.68     11,503.5         6,031.4                 52.4%, FAIL
bank_q32     120.96 x 103.68      11,675.2         6,003.5                 51.4%
===========  ===================  ===============  ======================  ===========

The figures are those of ``scripts/layout_targets.tcl`` on each routed
bank, the spares counted. The derived outline, 120.96 x 103.68 um, is
carried into the integration notes (section 13).

3 Timing by cause at placement
==============================

At placement, with placement wires and ideal clocks and the functional
constraints (``make CONFIG=q32 bank-place-classes``), 812 endpoints missed
setup at SS, against a worst of -177.6 ps and TNS -42.3 ns in the released
bank at the same stage. ``scripts/endpoint_classes.py`` sorts them by
cause:

=============================================  =========  ===========
Class                                          Endpoints  Worst (ps)
=============================================  =========  ===========
Queue macro address (fetch to macro)           10         -235.1
Broadcast (tag compare into the 32 heads)      251        -204.5
Append (spine word into the buffer)            375        -202.5
Head select (claim into the heads)             83         -173.3
Dispatch select (32 heads to the dispatch      72         -65.6
register)
Cluster ready (``disp_ready`` into the bank)   18         -62.8
Dequeue report and other                       3          -10.9
=============================================  =========  ===========

The worst broadcast path runs from ``bcast_tag_q[0][21]`` through 16 cells
to ``g_head[15].u_head.dynamic_q[2][4]`` (arrival 1,047 ps), and the worst
dispatch select path from ``g_head[25].u_head.valid`` through 14 cells to
``disp_data[5]`` (911 ps). The released flow's own repair after the clock
tree, by size, Vt, buffer removal, pin swaps and rebuilt cones without new
buffers, closed every class: -4.5 ps after the tree and +18.2 ps after
routing, on the flow's extraction. No class needed a change of
floorplan, clock or RTL.

4 Sign-off
==========

The whole sign-off of bank_q32 (commit 2dc99cb's inputs, ``signoff run
signoff/sched_bank_q32.toml -j 8 --record``) passed every check, 1,101 s::

  SIGNOFF PASS sched_bank_q32: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are compared below with bank_20, the released bank.

==================================  ============  ============
Figure                              bank_20       bank_q32
==================================  ============  ============
Die                                 100.224 x     120.96 x
                                    103.68 um     103.68 um
Utilization, spares counted         51.4%         51.4%
Cells after synthesis (sign-off)    18,740        24,340
Placed cells, spares aside          21,328        28,050
Setup at SS, 909 ps                 +48.5 ps      +29.0 ps
Hold at FF                          +7.7 ps       +11.1 ps
Clock latency at SS, skew           214.1, 17.8   262.5, 20.8 ps
Power at TT, workload               5.57 mW       6.04 mW
Static drop                         0.16%         0.14%
Wire                                168,067 um    217,711 um
==================================  ============  ============

bank_20's figures are those of the release run of 26b4a18
(``runs/release_20.rst``). Its power is on the workload at DIV 10 with the reference at
9.09 ns, bank_q32's on the workload at DIV 11 with the 100 MHz reference,
both with ``clk_core`` at 909 ps. The bench, coverage and mutants ran on the
testbench of this commit at 32 queues. The release bars were not applied
in this run; the release run of 2.1 applies them.
