..
   ==========================================================================
   bank_12.rst                Bank recovery of cells, power and outline
   ==========================================================================

====================================================
bank_12: recovery of cells, power and outline
====================================================

1 Cause
=======

The routed bank of bank_11 had 23,335 placed cells on 18,473 cells of
synthesis and drew 10.82 mW at TT on the workload (``measure_10.rst``).
Three classes of added cells carried most of the growth, and the two queue
macros most of the power:

* Hold repair, 2,490 cells. 1,494 of them sat on scan paths, and every one
  of those linked two flops on different clock nets, with the capture clock
  15 to 35 ps after the launch clock. No scan link within one clock net
  needed a hold cell.
* Timing repair, 1,748 cells, of which 1,554 were buffers and inverters
  that timing-driven placement added against ideal clocks and placement
  wires (``GPL-0107``, +4.5% of the area) and kept, before the tree.
* The queue macros' clock pins, 2.69 mW each at 1 GHz, drawn on every edge
  while the workload never enabled either macro.

2 Changes
=========

Each change is fixed at its cause.

* The queue macro wrapper clocks its macro through a clock gate enabled by
  the macro's own enable (RTL commit fe6ca8d, datasheet 8.3 and 8.4). The
  gate's clock pin is taken off the tree before the build, the gate is
  sized up to ``ICGx4`` and set beside the macro's clock pin, and it is fed
  by a buffer of its own from the tree net that brings the macro's clock
  nearest the registers' mean arrival, over the 24 nearest nets.
* After the clock tree the scan chains are put in clock order
  (``order_scan_chains_by_clock`` in ``flow/common/scan.tcl``): each chain
  keeps its flops and ports, and the flops of one clock net follow each
  other, the nets in the order of their flops' mean place in the chain.
* Hold repair may use the kit's HB delay cells, which the platform's list
  of weak cells bars with every ``*xp*`` cell. The bank's list now bars the
  same cells but for these four. Port buffers are named (``BUFx3`` in
  SLVT, as before), since the smallest free buffer is now a delay cell.
* Timing-driven placement keeps none of its buffering
  (``GPL_KEEP_OVERFLOW = 0``). The repairs after the tree and after global
  routing add what timing needs against the built tree.
* The core narrows from 98.496 to 95.04 um (55 sites of 1.728 um) for 51
  to 52% utilization of the cells that remain. The height stays, since the
  die's height must stay a whole number of the top's M6 pitch, and the
  next step down (8.64 um) would leave 6.72 um between the stacked macros.

The classes of added cells fare as below in the bank of release 1.1
(bank_13, ``bank_13.rst``), each against its cause.

===============  ========  ========  ==========================================================
Class            bank_11   bank_13   What was done
===============  ========  ========  ==========================================================
Hold repair      2,490     839       scan chains in clock order, HB delay cells; the 10 ps
                                     that flat timing needs inside the bank stays
Timing repair    1,748     501       no buffering kept from placement against ideal clocks
Design repair    3         764       slew and load repair of the nets that placement no longer
                                     buffers
Port buffers     282       283       kept: sign-off's electrical check asks for a buffer or a
                                     pad at every digital port
Clock tree       337       343       two clock gates for the queue macros and their buffers
===============  ========  ========  ==========================================================

3 Trials
========

The trials below ran to global routing on the RTL with the gated macros.
Cells are placed cells by origin (``scripts/cell_origins.tcl``), and setup
is the flow's worst slack at SS after the repair at global routing.

=========  ==========================================  ======  ======  ======  ======  =====  =======
Run        Change                                      Design  Timing  Hold    Placed  Over-  Setup
                                                       repair  repair          cells   flow   (ps)
=========  ==========================================  ======  ======  ======  ======  =====  =======
bank_11    release 1.0, routed                         3       1,748   2,490   23,335  0      +37.9
bank_12a   clock order, HB delay cells                 3       1,775   1,171   22,070  1      +31.2
bank_12b   12a, no buffering kept from placement       773     461     901     21,358  0      +22.4
bank_12c   12b, port buffers named                     816     458     732     21,284  0      +26.1
bank_12d   12c, macro gates sized and set by the       833     323     511     20,912  0      +37.7
           macro, 24 nets tried
bank_12e   12d on the 95.04 um core                    696     604     693     21,212  1      +10.4
=========  ==========================================  ======  ======  ======  ======  =====  =======

In bank_12a the clock order cut the changes of clock net along the four
chains from 3,344 to 384, and the hold cells at global routing from 2,490
to 1,171, of which 562 were ``HB1xp67`` and 326 ``HB4xp67``. Its port
buffers had become ``HB1xp67``, which ``buffer_ports`` took as the smallest
free buffer. In bank_12b the placer kept no buffering, and the design
repair before the tree added 900 buffers in 443 nets that then met their
slew limits too narrowly for what routing may add, but the timing repair
fell by 1,314. In bank_12c the macro clocks arrived 320 to 366 ps after the
clock port at SS, against 220 ps at the registers, since the ``ICGx1`` of
the wrapper drives the macro's 25 fF clock pin from wherever placement put
it. bank_12d brought them to 217 and 216 ps.

bank_12e on the narrow core needed 300 more repair cells, and its setup at
global routing fell to +10.4 ps, with one gcell edge over capacity. Its
layout, built again from the committed flow, is bank_12, whose routed
figures are those of sign-off below.

4 Results
=========

The whole sign-off run of bank_12 passed every check but the record of
the former figures, which the run with ``--record`` then renewed
(``bank_signoff.rst``).

==================================  ============  ============
Figure                              bank_11       bank_12
==================================  ============  ============
Die (um)                            101.952 x     98.496 x
                                    103.68        103.68
Die area                            10,570 um2    10,212 um2
Utilization, cells and macros       51.5%         51.8%
Placed cells                        23,335        21,212
Hold repair cells                   2,490         693
Timing repair cells                 1,748         604
Design repair cells                 3             696
Setup at SS                         +67.5 ps      +35.7 ps
Hold at FF                          +7.4 ps       +14.7 ps
Power at TT on the workload         10.82 mW      5.50 mW
==================================  ============  ============

Power falls by the queue macros' clock power: the gates stay shut on the
workload, as the macros' enables did. The 4.0 mW that sign-off adds for
the two macros stays in both figures.

5 Not checked
=============

The trials were judged at global routing alone, and bank_12a to bank_12d
on the wider core. The shorter core's loss of setup at global routing was
not traced path by path; the routed bank met setup by 35.7 ps. The power
figure holds for the workload's accesses: a workload that spills queues
into the macros brings their clock power back in proportion to the
accesses.
