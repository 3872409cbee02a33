..
   ==========================================================================
   top_q32.rst                The 32-queue top, its repair and flat timing
   ==========================================================================

=====================================================
top_q32: the 32-queue top, its repair and flat timing
=====================================================

1 Size and outline
==================

The top's own logic grows with the occupancy of 256 queues and the search
for empty queues over 32 per bank. Its first synthesis gave 25,570 cells
against 23,615 at 24 queues, and the routed top holds 29,929 placed cells
besides its spares (28,736 at 24 queues), against the plan's estimate of
about 30,000. The block widens by the banks' growth alone, to 330.048 x
444.96 um, with the spine, the PLL's place, the channels of 8.64 um and the
bottom-edge pins as released (integration notes, section 13).

2 Timing by cause at placement
==============================

At placement, with placement wires and ideal clocks in the functional mode
(``make CONFIG=q32 top-place-classes``), 579 endpoints missed setup at SS
(worst -531.9 ps, TNS -30.3 ns, against -260.2 ps and -25.4 ns in release
2.0's top at the same stage):

===============================================  =========  ===========
Class                                            Endpoints  Worst (ps)
===============================================  =========  ===========
Provide input (port to the provide registers)    99         -531.9
Lock and run control fan-out                     25         -507.6
Append (spine word to the banks)                 37         -393.4
Broadcast (spine to the banks' tags)             3          -222.5
Event file read                                  110        -140.9
Declaration assembly                             86         -92.3
Empty-queue search and occupancy update          29         -72.6
Tail table update                                152        -44.3
Cluster ready, register crossings, other         36         -150.6
===============================================  =========  ===========

The provide and run control paths cross the wider banks: ``prov7_valid``
reaches ``u_provide_input7.ready_q`` through a placement slew buffer that is
a weak delay cell (141 ps) and 240 ps of wire. The search for empty queues
over 256 queues costs 72.6 ps at worst, from ``u_place.append_word`` to
``u_occupancy.lowest_queue``. The released flow's clock tree and its
repairs closed every class at the top's own level, as the runs below show.

3 Routed repair in both modes
=============================

The top's repair on the routed database runs twice, first for hold in
shift, then for setup and hold in func with a last-miss swap of delay
cells. Run in single-mode sessions as released (top_q32a), the shift pass
put hold buffers on the declaration inputs that took func setup from +5.1
to -134.5 ps, the func pass brought it back to +5.1 ps, and the swap kept
10 ps for shift hold from one earlier reading. Both passes now load func
and shift together, each with its SS and FF scene (commit 93a8bab):

==========  ===================================  =============  ===========================
Run         Routed repair                        Func setup     Hold SS / FF, func | shift
==========  ===================================  =============  ===========================
top_q32a    one mode a session, as released      +5.1 ps        +27.9 / +12.1 | allowance
top_q32b    both modes, hold repair unbounded    +0.5 ps        +27.9 / +12.0 | +27.9 / +10.1
top_q32c    both modes, hold repair keeps 15 ps  +13.9 ps       +27.9 / +12.1 | +27.9 / +10.1
            of func setup
==========  ===================================  =============  ===========================

Figures are the repair's own, on its extraction at the end of the func
pass. In top_q32b the shift hold repair, seeing func setup only down to
0 ps, padded the declaration inputs to +0.2 ps, and the func repair then
found nothing worth its price. Bounding the hold repair by the setup repair's
15 ps left func setup at +5.1 ps through the shift pass, and the swap
reached +13.9 ps with hold read from timing in every scene of both modes.
Sign-off's timing of top_q32c gave setup +13.4 ps and hold +8.1 ps.

4 Flat timing
=============

Flat timing of top_q32c across both levels missed setup by 26.5 ps in func
at SS, on the provide ready outputs::

  FLAT func SS setup: worst slack -26.5 ps, TNS -52.3 ps (at least 0): FAIL
  u_clock_reset.ports_open_q -> prov6_ready   launch 502.5 ps, reference u_bank3 head 415.1 ps (early)

The top alone timed the same output at +28.6 ps. Flat timing counts the
output's budget from the mean clock arrival at all the block's registers,
most of them in the banks, and the top's registers arrived after that mean
(routed clock, flat, at SS):

==========  ==========  ==========  ==================  ======================
Run         Top mean    Banks 0-3   Banks 4-7           Skew across partitions
==========  ==========  ==========  ==================  ======================
top_q32c    475.8 ps    456 to 459  439 to 440          56.6 ps, top late
top_q32d    436.3 ps    447 to 449  435 to 436          35.7 ps, top early
==========  ==========  ==========  ==================  ======================

The tree builder balances the top's leaves against the banks from the bank
view's latency and placement wires. It put the top at 460.6 and 466.3 ps
against banks at 459.6 ps, but routed, the top came 16 ps later than that
estimate and the far pair of rows of banks 18 ps before the near one. A
first attempt balanced against all eight banks instead of the near pairs;
the estimate sees them alike, and the layout came out the same. top_q32d
aims the top's leaves 20 ps before the banks' estimate
(``TOP_BALANCE_OFFSET``), and its routed repair holds ``prov*_ready`` 30 ps
inside the share, as the bank's own flow holds ``disp_ready`` (sign-off
holds the top to the share alone)::

  FLAT func SS setup: worst slack 7.9 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 822.0 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 497.8 ps at u_bank2/u_body.u_buffer.g_entry[2].data_q[31]$_DFF_P_/CLK (at most 590): PASS
  CLOCK skew across partitions: 35.7 ps, u_bank2 late, top early (at most 100): PASS

The repair's own figures for top_q32d are func setup +8.5 ps (with the
30 ps held back on the ready outputs), hold +27.9 / +12.1 ps in func and
+27.9 / +10.2 ps in shift at SS / FF.

5 Sign-off
==========

The whole sign-off of top_q32d on bank_q32's views and run (``signoff run
signoff/kinsale_tsu_q32.toml -j 8 --record``, inputs of commit 2dc99cb)
passed every check, levels included::

  SIGNOFF PASS kinsale_tsu_q32: 30 passed; not applicable: frozen, antenna, faults, record

``make CONFIG=q32 check-targets`` then passed every target, each check
having first failed on its bad input. Its figures and the sign-off run's
are compared below with release 2.0's top (top_20, from the release run of
26b4a18).

==================================  ===============  ===============
Figure                              top_20           top_q32d
==================================  ===============  ===============
Die                                 288.576 x        330.048 x
                                    444.96 um        444.96 um
Setup at SS, top, 909 ps            +10.3 ps         +8.1 ps
Hold at FF, top (func / shift)      +12.0 / +8.5 ps  +11.6 / +10.3 ps
Flat setup at SS, func              +8.1 ps          +7.9 ps
Flat hold at FF, func / shift       +10.2 ps both    +11.5 ps both
Insertion from the PLL output       451.7 ps         497.8 ps
Skew across partitions              30.4 ps          35.7 ps
Placed cells of the top, no spares  28,736           29,929
Placed cells of the block           199,360          254,329
SLVT share                          6.5%             6.8%
Drop VDD / VSS                      1.21 / 1.49%     1.48 / 1.73%
Drop VDDPLL / VSSPLL                0.08 / 0.64%     0.08 / 0.64%
Power at TT, workload               64.7 mW          68.8 mW
Power at TT, busiest queues         65.3 mW          69.3 mW
Drop VDD / VSS, busiest queues      1.27 / 1.55%     1.59 / 1.84%
Spare reach, bank / top             18.8 / 19.4 um   20.0 / 19.9 um
Least free M2 / M3 at a spare       --               0.51 / 0.50
==================================  ===============  ===============

top_20's power is on the workload at DIV 10 with the reference at 9.09 ns,
top_q32d's on the workload at DIV 11 with the 100 MHz reference
(``+pll_div=11``), both with ``clk_core`` at 909 ps; the banks draw 5.57
and 6.04 mW each on those runs. The busiest run for the queue macros is ``test=chains`` at 32 queues too
(453.6 macro accesses per us, ``make CONFIG=q32 full-queue-power``, run at
DIV 11 on the 100 MHz reference); on it each bank draws 6.11 mW. The
block's 254,329 placed cells besides
spares (8 x 28,050 + 29,929) compare with the plan's estimate of about
240,000 at 32 queues. The release bars were not applied in this run; the
release run of 2.1 applies them.
