..
   ==========================================================================
   README.rst                 Table of layout runs
   ==========================================================================

====
Runs
====

1 Bank
======

The runs of the bank partition are listed below, the latest last. Runs
bank_01 to bank_03 took the bank at 32 queues through placement, with ideal
clocks. From bank_04 on the bank has 24 queues and goes to GDS, and its
figures come from the sign-off run on extracted wires, or from the flow's
own extraction where no sign-off run was made. Timing is at SS with 5%
derates and 30 ps of setup uncertainty, and hold is the worst hold slack,
at FF from bank_04 on. WNS and TNS are for setup (0 when met, with the
worst slack in brackets). Overflow counts the gcell edges over capacity,
with a third of M6 taken off for the top, in a trial global route after
placement (bank_01 to bank_03) or at the end of the global route stage.
Every such edge in bank_04 to bank_07 still had free tracks. DRC counts
the detailed router's markers. Area is that of cells, taps and macros, and
cells count the placed standard cells without taps and fill. A dash marks
a figure that the run did not give.

=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
Run        Date        Commit   Stage     WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
bank_01    2026-12-21  1e6296e  placed    0 (+83.3)     0         +15.2      --        --     5,725      26,105
bank_02    2026-12-21  1e6296e  placed    0 (+83.7)     0         --         6         --     5,725      --
bank_03    2026-12-21  e2ae127  placed    0 (+90.3)     0         +17.3      18        --     5,769      26,657
bank_04    2026-12-21  c6c0315  sign-off  0 (+45.0)     0         +9.6       3         0      5,134      23,587
bank_05    2026-12-21  c6c0315  routed    0 (+49.8)     0         --         0         0      5,035      --
bank_06    2026-12-21  c6c0315  GRT       0 (+20.3)     0         --         1         --     --         --
bank_07    2026-12-21  c6c0315  sign-off  0 (+45.1)     0         +7.3       1         0      5,089      23,623
bank_08    2026-12-21  5fdde11  sign-off  0 (+67.6)     0         +8.1       --        0      5,047      23,022
bank_09    2026-12-21  5fdde11  views     --            --        --         1         0      --         --
bank_10    2026-12-21  62b6a35  sign-off  0 (+44.9)     0         +8.8       1         0      5,115      23,519
bank_11    2026-12-21  01810c4  sign-off  0 (+67.5)     0         +7.4       0         0      5,090      23,335
bank_12a   2026-12-22  fe6ca8d  GRT       0 (+31.2)     0         --         1         --     --         22,070
bank_12b   2026-12-22  fe6ca8d  GRT       0 (+22.4)     0         --         0         --     --         21,358
bank_12c   2026-12-22  fe6ca8d  GRT       0 (+26.1)     0         --         0         --     --         21,284
bank_12d   2026-12-22  fe6ca8d  GRT       0 (+37.7)     0         --         0         --     --         20,912
bank_12e   2026-12-22  fe6ca8d  GRT       0 (+10.4)     0         --         1         --     --         21,212
bank_12    2026-12-22  6f88cf6  sign-off  0 (+35.7)     0         +14.7      1         0      4,940      21,212
bank_13a   2026-12-22  cb7c655  views     0 (+40.9)     0         +13.0      --        --     --         21,314
bank_13    2026-12-22  7364132  sign-off  0 (+77.7)     0         +12.8      0         0      4,921      21,337
bank_14a   2026-12-22  61e9cae  sign-off  0 (+51.3)     0         --         0         0      --         20,966
bank_14    2026-12-22  61e9cae  sign-off  0 (+51.3)     0         +12.6      0         0      4,994      21,159
bank_20a   2026-12-22  8c42511  sign-off  0 (+47.1)     0         +4.1       --        0      5,041      22,238
bank_20    2026-12-23  fdb818b  sign-off  0 (+48.5)     0         +7.7       19        0      4,994      21,328
=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======

The records below explain the runs that decided something.

======================  ================================================================
Record                  Decision
======================  ================================================================
``bank_01.rst``         core size from the first synthesis, placement met at SS
``bank_02.rst``         M5 supply straps at 2.7 um for the bank's share of the drop
``bank_gate.rst``       the flow is seen to stop on each fault that it must catch
``bank_04.rst``         24 queues, new core size, first GDS and sign-off run
``bank_05.rst``         own clock buffer for each queue macro, macro placement held
``bank_06.rst``         east column of 22 um against the M6 crossing over the macros
``bank_08.rst``         core sized from the routed cells, and a gate-level run that
                        failed in test mode
``bank_09.rst``         every third M6 track kept for the top and open in the abstract
``bank_signoff.rst``    sign-off of bank_13, the bank of release 1.1: ``SIGNOFF PASS``
``measure_10.rst``      power, cells and hold of release 1.0, the reasons for bank_12
                        and top_11
``bank_12.rst``         gated queue macros, scan chains in clock order, hold repair by
                        delay cells, no buffering kept from placement, narrower core
``bank_13.rst``         scan links of the clock order, after the review (H1)
``bank_14.rst``         spare cells in a core one step wider, and ``disp_ready`` held
                        60 ps inside its share in synthesis and layout
``grade_20.rst``        the 1.1 GHz grade of release 2.0: the bank at 909 ps, and its
                        setup repaired without new buffers (bank_20a, bank_20)
======================  ================================================================

bank_03 placed a later state of the RTL (24,389 cells and 5,825 flops in
synthesis, against 23,770 and 5,821) on the same floorplan, at 54.6%
utilization. Its worst path runs from the body's fetch register to the
address of the descriptor macro (18 levels, 2% wire). The drop estimate gave
0.53% on VDD and 0.35% on VSS, and its early sign-off passed (``SIGNOFF
PARTIAL``, every judged item passed). The proof of its placed netlist
against the RTL passed.

bank_08 to bank_10 have the core of 98.496 x 99.36 um. bank_09 was built
twice in a second checkout, to the views, while the M6 tracks of the top
were tried (``bank_09.rst``); bank_10 is the same layout in this checkout,
laid out from the RTL of commit 78b423d and signed off on the frozen RTL of
commit 62b6a35. The netlists of bank_08 to bank_10 are the same. Area from
bank_08 on is the sign-off run's utilization times the core area, which
counts the taps as well.

bank_11 is the bank of the RTL change after freeze (commit 01810c4, the
port qualifier out of scan), on the floorplan of bank_10. Its first whole
run read the DEF and GDS of bank_10, which only ``make bank-gds`` rewrites,
and failed; the run that followed passed every check
(``bank_signoff.rst``).

bank_07 takes the floorplan chosen in bank_06 (west halo 2 um, east column
22 um) to GDS with the macro clock buffers of bank_05. A second build from
the resynthesized RTL, whose netlist came out the same, gave the same DEF
and views bit for bit. Its sign-off run is summarized in
``bank_signoff.rst``.

bank_12a to bank_12e ran to global routing only, on the RTL of commit
fe6ca8d with the queue macros' clocks gated, and bank_12a to bank_12d on the
core of bank_11. Their area is left out, and their cells are placed cells at
global routing, which the later stages of bank_12 did not change.
bank_12 is bank_12e built again to GDS from the committed flow, on the core
of 95.04 x 99.36 um (``bank_12.rst``). bank_13a and bank_13 lay the scan
chains' links anew (``bank_13.rst``); bank_13a was taken to its timing
views and not signed off.

bank_20a and bank_20 are the bank of release 2.0, with ``clk_core`` at
909 ps (``grade_20.rst``). bank_20a's whole run failed power, whose workload
still ran ``clk_core`` at 1 ns, and the drop that rests on it; every other
check passed. bank_20 repairs setup without new buffers and passed every
check. Its overflow counts the gcell edges over the adjusted capacity at the
end of global routing, each with free tracks.

2 Top level
===========

The runs of the top level are listed below, the latest last. Each took the
top from synthesis to GDS on the bank's routed views. Timing is at SS with
5% derates and 30 ps of setup uncertainty, and hold is the worst hold slack
at FF, with 8 ps. The figures come from the sign-off run where one was
made, and otherwise from the flat timing of both levels
(``make top-flat-timing``), in both modes. WNS and TNS are for setup (0
when met, with the worst slack in brackets). Overflow counts the gcell
edges over capacity at the end of global routing, and DRC the detailed
router's markers. Area is that of cells, taps and macros, the eight banks
included, and cells count the top's placed standard cells without taps and
fill. A dash marks a figure that the run did not give.

=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
Run        Date        Commit   Stage     WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
top_01     2026-12-21  02e7eb4  sign-off  -156.2        -178.3    -268.0     0         0      83,991     36,416
top_02     2026-12-21  02e7eb4  flat      0 (+25.5)     0         -53.5      0         0      --         --
top_03     2026-12-21  02e7eb4  flat      0 (+33.2)     0         -14.7      0         0      --         --
top_04     2026-12-21  02e7eb4  sign-off  0 (+21.9)     0         +11.6      0         0      84,049     38,366
top_05     2026-12-21  d4e223a  sign-off  0 (+26.3)     0         +11.7      0         0      83,998     37,817
top_06     2026-12-21  897ded9  sign-off  0 (+22.5)     0         +12.1      0         0      84,028     37,897
top_07     2026-12-21  9a856ba  routed    0 (+38.1)     0         +12.2      --        0      --         --
top_08     2026-12-21  5fdde11  routed    0 (+9.7)      0         +12.5      1         0      --         --
top_09     2026-12-21  62b6a35  sign-off  0 (+12.8)     0         +12.4      1         0      91,591     36,543
top_10     2026-12-21  cd63710  sign-off  0 (+10.6)     0         +12.6      0         0      91,107     31,698
top_11a    2026-12-22  6f88cf6  routed    0 (+13.0)     0         +11.9      --        0      --         31,050
top_11     2026-12-22  6f88cf6  sign-off  0 (+16.2)     0         +11.9      0         0      --         28,510
top_11c    2026-12-22  6f88cf6  routed    0 (+1.1)      0         +11.8      --        0      --         28,538
top_12     2026-12-22  7364132  sign-off  0 (+13.7)     0         +12.6      0         0      --         27,989
top_13     2026-12-22  44044e1  sign-off  0 (+15.9)     0         +12.2      0         0      --         28,870
top_14     2026-12-22  41fecb5  sign-off  0 (+36.5)     0         +12.1      0         0      88,041     28,626
top_15t    2026-12-22  61e9cae  routed    0 (+22.5)     0         +13.6      --        0      --         --
top_15a    2026-12-22  61e9cae  timing    -5.3          -10.0     +12.1      --        0      --         --
top_15     2026-12-22  61e9cae  sign-off  0 (+21.0)     0         +11.7      0         0      89,775     28,895
top_16     2026-12-22  3753200  sign-off  0 (+27.2)     0         +12.1      0         0      --         28,311
eco_13     2026-12-22  f5ed32b  sign-off  0 (+27.5)     0         +12.1      --        0      --         28,311
top_20a    2026-12-22  8c42511  timing    -35.9         -82.0     +12.0      --        0      --         --
top_20b    2026-12-22  8c42511  timing    -70.6         -70.6     +1.6       --        0      --         --
top_20c    2026-12-22  8c42511  timing    0 (+4.7)      0         +1.3       --        0      --         --
top_20d    2026-12-22  c51eec3  sign-off  0 (+16.3)     0         +10.9      --        0      --         --
top_20e    2026-12-23  fdb818b  timing    -9.8          -9.8      +12.0      --        0      --         --
top_20s    2026-12-23  e9de101  sign-off  0 (+0.2)      0         +2.7       --        0      --         28,566
top_20f    2026-12-23  e9de101  timing    -2.7          -4.4      +10.2      --        0      --         --
top_20g    2026-12-23  6bb29b2  slack     -9.2          -14.7     --         --        0      --         --
top_20     2026-12-23  f9929bf  sign-off  0 (+10.3)     0         +8.5       4         0      --         28,736
=========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======

top_20a to top_20 are the top of release 2.0 with ``clk_core`` at 909 ps
(``grade_20.rst``). Runs whose stage is timing were judged by static timing
on the routed layout alone (``scripts/sta_endpoints.tcl``, the top on the
bank's views, hold as the worst flat hold in either mode); top_20g by
sign-off's slack check alone; top_20d and top_20s by whole sign-off runs,
which passed every check but levels (top_20d, whose bank run had failed
power) and the project's room check (top_20s); top_20 by a record run of
sign-off's timing, size, routing, power and drop checks, with every
project target passing. top_20c and top_20f were built from the working
tree between the commits named.

The records below explain the runs that decided something.

======================  ================================================================
Record                  Decision
======================  ================================================================
``top_01.rst``          first GDS on the bank's views, and what its sign-off found
``top_02.rst``          both clock roots balanced in shift, and a shift hold repair
``bank_09.rst``         the top's M6 tracks over the banks (top_08)
``top_10.rst``          provide links over the banks on the kept M6 tracks, and the
                        placed cells by origin (top_10a to top_10d and top_10)
``top_11.rst``          the top's synthesis by unit, the occupancy adder, and the flow
                        changes of bank_12 at the top (top_11a to top_14)
``top_signoff.rst``     sign-off of top_14 and the project's own target checks:
                        ``SIGNOFF PASS``
``release.rst``         the release run of ``make signoff`` with the release bars,
                        and the completion evidence (release 1.0)
``release_11.rst``      the release run of release 1.1, its completion evidence and
                        the further DRC draws of both levels
``grade_20.rst``        the 1.1 GHz grade: the routed base timed at 909 ps by cause,
                        then the fixes of top_20a to top_20
``top_15.rst``          spare cells at the top on the wider die, and the cluster
                        port miss that led to the bank's held ``disp_ready``
                        (top_15t, top_15a and top_15)
``release_12.rst``      the release run of release 1.2, power and drop on the
                        busiest queues, and the DRC draws of both levels
``eco_13.rst``          LOCK_LOST as a metal-only ECO on the base of release 1.2: the
                        base rebuilt the same, the spares used, four ways of routing
                        the change and the one that held every other wire
``release_13.rst``      the release run of release 1.3 and the DRC draws on the
                        ECO's windows
``releases.rst``        every release: its commit, changes, figures, open items and
                        how to rebuild it
======================  ================================================================

top_01 was built on the bank views written at 07:45 and top_02 to top_04
on those written at 08:25. top_05 takes the RTL whose test-mode reset
selects are kit cells, and the bank's rebuild of 09:34, whose views are the
same bit for bit. Hold in top_01 to top_03 is that of the shift mode,
whose two clock roots were not yet balanced. From top_04 on, setup is
that of the functional mode, and the shift mode has over 700 ps.

top_06 builds the same netlist as top_05 with the clock tree and the repair
on the routed database written in OpenROAD's own commands alone. The clock
tree is a stage script of the top's own in place of the flow's step, with
no skew bound given to the builder, and the repair replaces changed cells
and reroutes their nets itself. Its figures are within a few ps of
top_05's.

top_07 to top_09 stand on the larger bank of bank_08 to bank_10, in a die
of 292.032 x 444.96 um. top_07 was taken to GDS on bank_08 and timed by the
flow alone. top_08 is the trial of the M6 tracks over the banks in a second
checkout (``bank_09.rst``), and top_09 the same layout in this one, laid out
from the RTL of commit 78b423d and signed off on the frozen RTL of commit
62b6a35, whose netlist is the same. Setup of top_07 and top_08 is the
flow's own figure at SS after the repair on the routed database.

top_10 stands on the banks of bank_11 and the RTL of commit 01810c4. Its
provide pins take the middle third of each bank's height, and repeaters at
the spine's edge take every provide link across its bank on M6. The
router's crosstalk buffering is off, and the repair after global routing
aims just below zero hold slack (``top_10.rst``). Four trial runs, top_10a
to top_10d, led there and were not signed off. Its clock tree stage was
run again for the forwarded clock tap, and its repair on the routed
database for the slew of the inverted ``test_mode``; the figures are those
of the final build, which ``make signoff`` rebuilt bit for bit.

top_11a and top_11 stand on the banks of bank_12, in a die of 285.12 x
444.96 um. top_11a kept the top's RTL of release 1.0, and top_11 takes the
occupancy adder of commit 9125eb7, synthesized at high effort. top_11c
counted a delay cell at an input port as the port's buffer, and was not
kept. top_12 to top_14 stand on bank_13: top_12 failed sign-off's RTL
check on registers that its high-effort synthesis had moved, top_13,
synthesized at medium effort, failed equivalence on a fault of the scan
order, and top_14 is the top of release 1.1 (``top_11.rst``). The whole
runs of top_11 to top_13 were stopped, top_11's after 27 passing checks
and the others after their failures, so their figures are the flow's own
after the repair on the routed database, as are those of top_11a and
top_11c.

top_15t, top_15a and top_15 carry spare cells (``top_15.rst``). top_15t
added them to the placed database of top_14 and ran on from the clock
tree with the banks of release 1.1; its figures are the flow's own after
the repair on the routed database. top_15a and top_15 stand on banks
bank_14a and bank_14, in a die of 288.576 x 444.96 um. top_15a was timed
by sign-off's timing checks alone, which it failed. The cells of bank_14a
to top_15 count no spare cell: the banks hold 450 spare cells each and the
top 2,064, and the area counts them. top_15's netlist was synthesized on
bank_14a's views and kept by make once bank_14 replaced them, since the
bank's views were no prerequisite of the top's synthesis then; top_16 was
synthesized on bank_14's (``eco_13.rst``, section 1).

eco_13 is the LOCK_LOST ECO on the routed database of top_16, rebuilt on
this machine with every stage's checksum recorded
(``base_13_top.checksums``). It adds, removes, moves and resizes no cell,
and reroutes 29 nets on M1 to M3 (``eco_13.rst``).

bank_14a was built from the flow of commit 61e9cae with the bank's
constraints of release 1.1, before commit f9a1a67 held ``disp_ready`` 60 ps
inside its share in synthesis and layout, and bank_14 from commit 61e9cae,
which holds both (``bank_14.rst``). bank_14a's whole run failed only its record, against
release 1.1's figures.

``make signoff`` on a fresh clone of commit 16a5526 rebuilt bank_10 and
top_09 from nothing in 60 minutes and passed all 13 of its steps. Both
sign-off runs gave the verdicts above, and their record checks found every
main figure within 2% of ``runs/signoff.csv``, which the runs of bank_10 and
top_09 had written.

3 The 32-queue configuration
============================

The runs of the derivative, which builds the same RTL with 32 queues per
bank (``make CONFIG=q32``), are listed below in the same terms as the
tables above. bank_q32a was routed on a core one step narrower and
judged by its utilization alone.

===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
Run          Date        Commit   Stage     WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
bank_q32a    2026-12-23  8899230  routed    0 (+18.9)     0         --         --        0      6,031      --
bank_q32     2026-12-23  2dc99cb  sign-off  0 (+29.0)     0         +11.1      --        0      6,003      28,050
top_q32a     2026-12-23  8899230  routed    0 (+5.1)      0         +12.1      --        0      --         --
top_q32b     2026-12-23  8899230  routed    0 (+0.5)      0         +10.1      --        0      --         --
top_q32c     2026-12-23  93a8bab  timing    0 (+13.4)     0         +8.1       --        0      --         --
top_q32d     2026-12-23  1392f37  flat      0 (+7.9)      0         +11.5      --        0      --         --
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======

The routed runs give the repair's own extraction at the end of the func
pass, top_q32c sign-off's timing alone, and top_q32d the flat timing of
both levels. The layouts of top_q32c and top_q32d are the same but for the
clock balance and the repair's hold-back on the provide ready outputs.

======================  ================================================================
Record                  Decision
======================  ================================================================
``bank_q32.rst``        the bank's size at 32 queues, its outline one step wider than
                        the first, timing by cause at placement, and its sign-off
``top_q32.rst``         the top's repair in both modes at once, and its clock balanced
                        against the block's mean for flat timing
======================  ================================================================

4 Release 2.2
=============

The runs below lay out the tops of release 2.2, with the lock catch, in
both configurations, on the banks of 2.1 (bank_20 and bank_q32, rebuilt
equal to their stage sums). top_22a is the first q24 build, which failed
sign-off's electrical check on one slew; top_22 and top_22_q32 are the
release run's layouts, whose figures are sign-off's timing of the top and,
in brackets, the flat timing of both levels. balance_a to balance_d were
built from 2.1's placed databases in a separate checkout to try a new
clock balance (``balance_22.rst``), and were not taken.

===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
Run          Date        Commit   Stage     WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
top_22a      2026-12-23  (tree)   slack     0 (+15.2)     0         +11.3      --        0      --         --
top_22       2026-12-23  9360167  sign-off  0 (+15.2)     0         +11.3      --        0      --         28,821
top_22_q32   2026-12-23  9360167  sign-off  0 (+25.6)     0         +11.0      --        0      --         29,664
balance_d    2026-12-23  (tree)   flat      -12.0 (q32)   -12.0     +11.5      --        --     --         --
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======

Flat timing of top_22 gave +21.0 ps setup and +8.6 ps hold (shift at FF),
and of top_22_q32 +15.5 ps and +10.3 ps. Runs marked (tree) were built from
the working tree between commits.

======================  ================================================================
Record                  Decision
======================  ================================================================
``top_22.rst``          the lock catch's stub fixed beside the PLL, and design repair
                        after hold repair for a scan output's slew
``bench_22.rst``        the lock-loss cases and the head latency check
``balance_22.rst``      the cause of the clock estimate's error, and a balance method
                        not taken
``release_22.rst``      the release run of 2.2 in both configurations
======================  ================================================================

5 Releases 2.3 and 2.4
======================

The runs below lay out the tops of release 2.3 on the banks of 2.2
(bank_20 and bank_q32, rebuilt equal to their stage sums), and the released
top of 2.4 from 2.3's routed database. Figures are sign-off's timing of the
top and, in brackets, the flat timing of both levels; hold is the worst of
func and shift at FF; cells are the top's placed cells without spares
(``scripts/cell_origins.tcl``). top_24a was built in a separate checkout
from 2.3's placed database to try a second change (``top_24.rst``), and
was not taken.

===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
Run          Date        Commit   Stage     WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======
top_23       2026-12-24  a4e03aa  sign-off  0 (+9.3)      0         +7.9       --        0      --         29,896
top_23_q32   2026-12-24  a4e03aa  sign-off  0 (+3.1)      0         +7.4       --        0      --         30,826
top_24a      2026-12-24  (tree)   flat      (+13.8)       --        (+0.8)     --        --     --         28,848
top_24       2026-12-24  3a61f32  sign-off  0 (+17.6)     0         +7.5       --        0      --         28,955
===========  ==========  =======  ========  ============  ========  =========  ========  =====  =========  ======

Sign-off's setup at the top was +14.7 ps for top_23, +17.7 ps for
top_23_q32 and +19.6 ps for top_24. Runs marked (tree) were built from the
working tree between commits.

======================  ================================================================
Record                  Decision
======================  ================================================================
``top_23.rst``          the rst_n crossing entries, the queue macro's derate in flat
                        timing, and the derivative's input hold-back
``release_23.rst``      the release run of 2.3 in both configurations
``top_24.rst``          the placed cells by origin, the hold padding of the routed
                        repair, the busiest-queue run and the shortest loss caught
``release_24.rst``      the release run of 2.4
======================  ================================================================

