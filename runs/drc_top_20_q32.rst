..
   ==========================================================================
   drc_top_20_q32.rst         Further DRC draws of the 2.0 and q32 tops
   ==========================================================================

=========================================================
drc_top_20_q32: DRC draws of the 2.0 top and the q32 top
=========================================================

1 Draws
=======

Sign-off's DRC of the top runs the deck on a draw of windows of the die,
and favours the windows that hold more signal wire. The 2.0 top (q24) is
cut into 29 x 45 windows of 9.95 x 9.89 um and the q32 top into 34 x 45 of
9.71 x 9.89 um, and each draw takes a fifth of them (261 of 1,305 and 306
of 1,530). Further draws of both tops were made with ``--seed``, with
sign-off's DRC alone, each in its own folder (``build/drc/top_N`` and
``build/drc_q32/top_N``) and with two jobs::

  make drc-top-N DRC_SEEDS=N DRC_JOBS=2
  make CONFIG=q32 drc-top-N DRC_SEEDS=N DRC_JOBS=2

Before each call, ``make -n`` showed the ``signoff run ... --only drc``
command alone, so that make rebuilt nothing. One draw of each
configuration ran at a time, and a draw was started only with 14 GB or
more available. Seeds 1 to 4 had been drawn on earlier q24 layouts, so
both configurations started at seed 5. The q24 draws read
``build/kinsale_tsu/kinsale_tsu_final.gds`` (89,261,564 bytes) and the q32
draws ``build/kinsale_tsu_q32/kinsale_tsu_final.gds`` as it stood at their
start. The sha256 of each draw's GDS was taken at its start, and every
change of either file was logged while the draws ran.

The draws are listed below with sign-off's result and the wall time from
start to verdict.

====  ======  ============  =====  ========  ===============================================
Seed  Config  GDS sha256    Start  Time      Result
====  ======  ============  =====  ========  ===============================================
5     q24     595de4de1e87  05:33  5,263 s   pass, 3 of 3 items, 164,696 stock markers in
                                             17 rules
5     q32     eb5e2719d913  05:34  --        not finished, stopped at 05:53 (see below)
6     q32     af792adc14a9  05:53  6,042 s   pass, 3 of 3 items, 190,232 stock markers in
                                             16 rules
6     q24     595de4de1e87  07:01  4,755 s   pass, 3 of 3 items, 161,783 stock markers in
                                             17 rules
7     q32     af792adc14a9  07:34  --        not finished, stopped at 08:45 with 236 of
                                             its 306 windows run
====  ======  ============  =====  ========  ===============================================

While seed 5 of q32 ran, at 05:49 UTC, ``build/kinsale_tsu_q32`` took the
layout of top_q32d (commit 1392f37) in place of top_q32c's, on which the
draw had already cut its windows. Seed 5 was stopped at 05:53 and gives no
result, and the q32 draws from seed 6 on read top_q32d's GDS. Neither GDS
changed again while the draws ran.

Every draw that finished passed, with no marker in a rule that stock
blocks do not break. Stock markers are not judged. Seeds 5 and 6 of q24
each counted one marker of ``GATE.ACTIVE.S.4``, a stock rule that the
release run's draw did not meet. The report of seed 5::

  PASS  drc          3 of 3 items passed, 5262 s
          note: black boxes with no layout, taken as their LEF pins: cluster_pll, sram_1r1w_128x64
          note: the deck ran on 261 of the die's 1305 windows; --seed draws others
          note: 164696 markers lie in 17 rules that stock blocks break too, and are not judged

A draw needs about 3 GB. Its largest process is sign-off's own, which
holds the layout while two KLayout runs of the deck, of about 0.45 GB
each, work on the windows. The peaks below are the largest process
(``/usr/bin/time -v``) and all of the draw's processes together, sampled
every 5 s (from the eighth minute on for the two seeds 5).

====  ======  =================  ==================
Seed  Config  Largest process    All processes
====  ======  =================  ==================
5     q24     2.72 GB            2.70 GB
6     q32     3.19 GB            3.17 GB
6     q24     2.72 GB            2.73 GB
====  ======  =================  ==================

2 Coverage
==========

``scripts/drc_windows.py`` names each window file of a draw by its place
on the grid of the final DEF, and counts the windows with placed kit cells
that some draw took. Only draws on the same GDS are counted together. The
release's own draw of the 2.0 top (seed 0, in the sign-off run of the
release clone of commit 26b4a18) read a GDS of another sha256
(e841860b0db2). Its records equal those of 595de4de1e87 in all but the
dates of the library and its cells, and its DEF is the same file, so it
is given in rows of its own, as the same layout rather than the same GDS.
No earlier top draw read either q32 layout.

The coverage of each top is given below.

=========================================  ============  =================
Draws counted                              Windows with  Cells in drawn
                                           cells drawn   windows
=========================================  ============  =================
q24, release draw alone (seed 0)           147 of 402    75,022 (50.5%)
q24, seed 5                                152 of 402    76,833 (51.7%)
q24, seed 6                                147 of 402    75,298 (50.7%)
q24, seeds 5 and 6                         204 of 402    93,073 (62.7%)
q24, seeds 5 and 6 and the release draw    234 of 402    101,592 (68.4%)
q32, seed 6                                178 of 432    81,472 (54.4%)
=========================================  ============  =================

The q24 top places 148,503 kit cells and the q32 top 149,633, fill, decap
and taps included. Two window files of q32's seed 6 (``window207.gds`` and
``window219.gds``) hold only the nearest tap and the M8 straps over the
PLL, and fit four windows each in rows 21 and 22 inside the PLL's halo,
none of which holds a cell. They are left out of the count, and the
windows that they stand for are counted as never drawn.

3 Windows never drawn
=====================

``scripts/drc_windows.py --contents`` lists each window that no counted
draw took, with its placed kit cells (fill, decap and taps among them),
the routed signal wire of the final DEF by layer, and the macros whose
outline crosses it (``make drc-undrawn``). Windows over a bank hold no
top cell. The bank's own cells are drawn by the bank's own runs, but the
top's wire over a bank is drawn by top draws alone.

What the windows never drawn hold is summarized below, for the draws on
each GDS (q24 seeds 5 and 6, q32 seed 6).

=====================================================  ========  ========
Windows never drawn                                    q24       q32
=====================================================  ========  ========
All (of 1,305 at q24, 1,530 at q32)                    888       1,226
With cells                                             198       254
With cells, fill, decap and taps alone                 52        70
With signal wire alone                                 194       266
With signal wire alone, over a macro                   164       224
Empty                                                  496       706
Crossed by a macro edge                                238       285
Crossed by a macro edge, with cells                    82        124
Crossed by a macro edge, with wire alone               81        68
Crossed by a macro edge, empty                         75        93
=====================================================  ========  ========

The window with the most cells that no draw took is 17,23 at q24, in
the spine, with 387 cells of which 372 are fill, decap and taps, and
1,493.5 um of signal wire. At q32 it is 17,3, also in the spine, with 487
cells (393 of them fill, decap and taps) and 1,295.0 um of wire. Of the
windows with cells that were never drawn, 60 at q24 lie in the outer
columns beside the banks (0 and 28) and 138 in the spine (columns 10 to
18); at q32, 65 lie in columns 0 and 33 and 189 in the spine (columns 13
to 20). With the release draw counted as the same layout, 168 windows
with cells of the q24 top were never drawn (49 of them with fill, decap and
taps alone), 170 hold signal wire alone and 197 are crossed by a macro
edge.

``make drc-undrawn`` first runs the list on a DEF without components,
which must fail, and then on the draws in ``build/drc``. On q24's seeds 5
and 6 it passed::

  windows of tests/cases/def_without_components.def, which must fail:
    WINDOWS FAIL: the DEF has no COMPONENTS section
  WINDOWS of the die (29 x 45 of 9.95 x 9.89 um) with cells, drawn in some run: 204 of 402 (50.7%)
  WINDOWS cells in drawn windows: 93073 of 148503 (62.7%)

``make CONFIG=q32 drc-undrawn`` fails on the two unfinished draws in
``build/drc_q32``, so the q32 list was made by the script on seed 6
alone.

4 Not reached
=============

Neither top was drawn whole. At q24, 198 of the 402 windows with cells
(37.3% of the cells) were never drawn on the GDS of this record, and 168
(31.6%) with the release draw counted as well. At q32, a single draw
finished, and 254 of its 432 windows with cells (45.6% of the cells) were
never drawn. The draw favours windows with more signal wire, so the
windows left are mostly the less wired ones of the spine and the narrow
columns beside the banks. The top's wire over the banks is left as well:
164 windows at q24 and 224 at q32 that were never drawn hold only such
wire.

The following were not run or did not finish:

- Seed 5 of q32, stopped when its layout was replaced, and seed 7 of q32,
  stopped at 08:45, gave no result and are not counted.
- No further q24 draw was started after seed 6, which ended at 08:20.
- No draw of either bank was made here. The 2.0 bank's interior is
  judged by its own draws (79 of its 113 windows with cells), and the q32
  bank's by the one draw of its whole sign-off (36 of its 143 windows).
- The PLL and SRAM macros are black boxes in DRC, checked by their pins.
- The memory of the two seeds 5 was sampled as a whole only from their
  eighth minute, and the largest process was measured throughout.

5 Contents of the windows never drawn
=====================================

Each window that no counted draw took and that holds kit cells is listed
below, for q24 seeds 5 and 6 and for q32 seed 6, as
``scripts/drc_windows.py --contents`` writes it. The columns give the
kit cells, the fill, decap and taps among them, the routed signal wire
by layer in um, and the macros whose outline crosses the window.

q24, seeds 5 and 6::

  window    cells   fill    M2 um    M3 um    M4 um    M5 um    M6 um    M7 um  macro edge
  0,2         279    270      5.3      0.4     63.7      0.1      7.2      0.0  sched_bank
  0,3         278    256      9.2      1.4     49.9      0.0      0.0      0.0  sched_bank
  0,4         268    262      5.7      0.3     40.4      0.1      4.8      0.0  sched_bank
  0,6         288    271     17.8      3.5     87.0     14.9     36.9     14.8  sched_bank
  0,9         297    276     14.5      1.0    156.2     19.9      7.4      0.0  sched_bank
  0,10        194    178      6.1      1.0      3.3     19.8      0.0      0.0  sched_bank
  0,12        278    260      6.5      5.2      8.2     10.6      3.1     18.7  sched_bank
  0,13        259    259      0.0      0.0      0.0      9.9      0.0     29.7  sched_bank
  0,14        294    264     21.2      1.7    100.7      2.4     24.5     43.3  sched_bank
  0,16        287    264     11.7      1.6     54.8      0.1      2.3     39.6  sched_bank
  0,17        270    262      8.7      0.3     59.8      0.7      8.6     27.6  sched_bank
  0,18        287    262     11.5      1.6     70.7      0.1      2.3      0.0  sched_bank
  0,19        288    268     14.2      1.8     93.9      0.0      2.6      0.0  sched_bank
  0,22         38     28      4.5      3.4      4.7     27.1     11.1     19.2  sched_bank
  0,24        262    261      0.1      0.3      0.0     17.3      0.0     21.8  sched_bank
  0,26        304    277     49.6      6.4     47.2     17.6     81.7     46.8  sched_bank
  0,29        308    267     61.0      3.2     32.7      1.2      0.1     20.2  sched_bank
  0,30        311    263     60.0      3.4     62.9      0.0      2.4     19.8  sched_bank
  0,33        105    105      0.3      0.1      0.0      9.9      0.0      9.9  sched_bank
  0,34        195    178      7.4      1.5      2.2     10.0      0.0      9.5  sched_bank
  0,35        252    252      0.0      0.0      0.0      9.9      0.0      9.9  sched_bank
  0,37        297    273     43.0      5.4     41.9     14.6     43.1     16.7  sched_bank
  0,39        293    268     51.8      1.8     25.1     10.1      0.0      9.6  sched_bank
  0,40        295    260     45.6      2.2     26.0      8.8      0.0      0.0  sched_bank
  0,41        310    262     74.0      3.0     40.8      0.0      0.0      0.0  sched_bank
  0,43        313    264     75.5      2.8    108.9      0.1      5.0      0.0  sched_bank
  0,44        203    203      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  10,22        16     16      0.0      0.0     10.0      0.0     29.9     19.8  sched_bank
  10,34         3      3      0.0      0.0      0.0      0.0      0.0     39.6  sched_bank
  11,1        301    285      9.1     20.9     10.2    405.4     10.0     19.8  -
  11,8        307    302      0.5     63.9      8.6    118.8     41.0    266.0  -
  11,9        302    285     20.7     54.2     16.4    104.4     58.1    230.2  -
  11,10       313    301     27.3     69.4    123.3    145.0    161.5    220.6  -
  11,14       305    287      8.4    113.7      0.4    152.7    122.5    269.5  -
  11,15       361    317     16.1    134.7    108.5    154.1    243.5    286.6  -
  11,22       346    319      9.8    138.1     14.5    359.8     49.8    580.4  -
  11,29       326    300      8.7     64.5     56.1    321.3    153.3    475.6  -
  11,31       320    310      0.6     63.4     14.7    293.3      9.8    514.4  -
  11,32       311    294      7.7     50.7      0.2    304.4     16.8    508.0  -
  11,36       344    312      8.7     85.9     51.7    338.7    329.8    385.3  -
  11,38       334    297     15.5     66.5     67.7    191.8    293.7    377.7  -
  11,41       301    285      9.1     11.0      5.9     24.3     54.0     74.2  -
  11,43       301    285      9.1     11.0      0.2      5.9     10.7     73.2  -
  11,44       238    232      1.8      7.0     84.2      3.1    187.8     37.8  -
  12,1        288    288      0.0      9.9     11.6    267.0     10.0     69.2  -
  12,2         76     60     10.7      7.1     92.2    250.8    432.2     56.1  sram_1r1w_128x64
  12,21       198    195      0.1     32.6      6.8     76.2      0.0    178.0  cluster_pll
  12,23       205    188      6.7     21.1      0.4     69.5      3.9    155.2  cluster_pll
  12,24       232    231     10.0     24.9     70.5     72.6     86.6    121.2  cluster_pll
  12,25       293    291      3.0     29.9     89.9     62.9    191.8    109.0  -
  12,26       308    308      0.0     27.8     36.0     72.3     46.9     75.9  -
  12,27       309    296     17.3     21.0    148.8     71.4    206.5     66.4  -
  12,29       302    301      0.0      9.9     28.8     59.3    175.5     20.6  -
  12,32       303    300      2.0      2.1      4.8     40.1     26.2     11.6  -
  12,33       295    294     10.9      0.3     88.9     41.1    169.1      9.9  -
  12,34       308    296      7.3      1.0      0.2     39.6      0.0      9.9  -
  12,35       291    290      0.0      0.0     10.3     39.4     10.0      9.9  -
  12,36       307    305      0.1      0.1     29.9     32.1    338.4     17.2  -
  12,37       301    301      0.0      0.0      0.0     28.4     30.5     21.0  -
  12,38       306    292      6.1      1.2     40.2     11.0    291.4     37.5  -
  12,39       298    297     10.0      0.0     49.5      0.0    298.5     36.1  -
  12,40       298    297      0.0      0.0     42.7      1.7    315.7      1.0  -
  12,41       288    288      0.0      0.0      0.0      0.0     59.7      0.0  -
  13,20       132    128     10.7      0.2     19.6      8.4     87.8      6.4  cluster_pll
  13,24       143    140     11.4      0.6     70.5      3.1     76.3      0.4  cluster_pll
  13,25       359    359      1.8      0.2     87.8      9.9    179.1      0.0  -
  13,26       364    362      0.1      8.3     39.2      8.1     51.3      6.5  -
  13,27       362    354     11.2     10.3    129.6      1.2    200.4      9.9  -
  13,28       371    363     47.8     19.6    147.6     13.5    343.4     15.2  -
  13,30       354    353      0.0      9.9      7.2     29.8     28.3     29.7  -
  13,31       367    363      0.8     10.1     10.0     19.8      0.0     29.7  -
  13,33       359    357     11.3      8.1     88.6     21.7    169.2     29.3  -
  13,34       380    372      1.1     11.8      0.1     18.6      0.2     28.5  -
  13,35       359    359      0.0     11.0     10.0     18.7     10.0     29.7  -
  13,36       364    364      0.0      9.9     29.9     19.8    338.3     29.7  -
  13,37       358    358      0.0      9.9      0.0     19.8     29.9     29.7  -
  13,38       360    356      0.2      6.5     32.5     23.5    296.4     29.1  -
  13,39       372    370     10.0      0.1     41.4     22.7    306.9     19.8  -
  13,41       360    360      0.0      0.0      0.0      0.0     59.7      0.0  -
  13,42       372    368      0.8      0.2      0.0      0.0     10.0      0.0  -
  13,43       360    360      0.0      0.0      0.0      0.0     10.0      0.0  -
  13,44       299    288      4.0      0.6     60.0      0.0    199.0      0.0  -
  14,0        245    229      6.3      1.3      9.6    410.9     24.0    346.7  -
  14,20       121    103     18.9      8.5     18.8     88.7     51.9     18.0  cluster_pll
  14,24       123    109     15.9      0.6     70.9      2.8     76.2      2.1  cluster_pll
  14,25       307    289      9.5      1.2     80.9      0.2    186.3     19.6  -
  14,26       305    304      0.5      8.4     39.0      0.0     43.0     21.7  -
  14,27       294    294      0.0      0.0    146.4      0.1    198.6     20.7  -
  14,31       300    300      0.0      0.0     10.0     19.8      0.0     29.7  -
  14,32       309    293      6.0      1.2      3.1     19.8     10.0     29.7  -
  14,34       302    300      0.1      0.3      0.2     19.4      1.2     20.3  -
  14,36       314    298      8.0      1.1     30.0     19.8    338.3     13.8  -
  14,37       300    300      0.0      0.0      0.0     19.8     29.9      9.9  -
  14,38       294    293      0.0      0.2     30.8     19.4    298.5      9.9  -
  14,39       298    297     10.0      0.0     29.9     19.9    318.6      7.3  -
  14,40       312    295      9.2      1.3     48.8      6.6    308.5      0.0  -
  14,41       288    288      0.0      0.0      0.0      0.0     59.7      0.0  -
  14,42       296    296      0.0      0.0      0.0      0.0     10.0      0.0  -
  14,43       301    285      6.0      1.0      3.4      0.0     10.0      0.0  -
  14,44       232    232      0.0      0.0     59.7      0.0    199.0      0.0  -
  15,0        261    261      0.0      0.0      1.7    301.9     19.1    137.3  -
  15,3        295    230     65.2    289.4    203.8    125.7    105.7     21.7  sram_1r1w_128x64
  15,20       112    111     10.0      1.2     23.8      0.5     66.1      2.8  cluster_pll
  15,24       135    119     19.2      1.1     69.8      0.0     89.6      0.0  cluster_pll
  15,26       325    324      1.6      0.1     38.4      0.0     39.8      0.0  -
  15,30       318    318      0.0      0.0      3.1     10.0     30.6      9.0  -
  15,31       329    329      0.0      0.0     10.0      9.9      0.0      9.9  -
  15,32       332    332      0.0      0.0      0.0      9.9     10.0      9.9  -
  15,33       330    327     12.3      2.2     98.0     16.8    159.2      1.9  -
  15,34       332    331      0.0      0.0      0.4     19.6      0.0      0.0  -
  15,36       325    325      0.0      0.0     29.9     19.8    338.3      0.0  -
  15,38       319    319      0.0      0.0     29.9     12.8    299.2      7.0  -
  15,39       332    331     10.0      0.2     30.3      6.9    318.4     12.6  -
  15,40       330    330      0.0      0.0     49.8      0.0    308.5     10.1  -
  15,41       323    323      0.0      0.0      0.0      0.0     59.7      9.9  -
  15,43       324    324      0.0      0.0      0.0      0.0     10.0      9.9  -
  15,44       258    258      0.5      0.0     59.7      0.0    199.0      3.3  -
  16,0        261    261      0.0      0.0      0.0      0.0      0.0      0.0  -
  16,1        336    333      3.4      8.7     17.1      0.0     10.0      0.0  -
  16,5         27     13     25.4      9.1    106.5    276.9    426.0     64.7  sram_1r1w_128x64
  16,14       346    346      0.0     19.8     10.0    108.8    135.9    170.6  -
  16,15       360    360      0.0     19.8     87.9     77.1    200.6    123.9  -
  16,18       351    351      0.3      8.7     81.2     50.1    112.3    211.6  -
  16,21       148    147      0.1     36.2      6.3     72.0      6.4    145.2  -
  16,22       146    144      0.2     13.8      0.8     41.0      8.8    128.5  -
  16,23       154    147      5.4     10.6      0.2     29.7      2.7    128.7  -
  16,24       226    225     10.8     12.0     68.9     30.1     88.2    120.2  -
  16,25       331    331      0.6      9.9     82.7     18.7    189.6     92.0  -
  16,26       339    337     10.1      9.1     30.0     10.4     46.8     86.3  -
  16,27       348    330      9.1      1.2    152.1     21.5    203.3     30.5  -
  16,28       341    341     40.5      0.0    124.8     19.8    352.1     19.8  -
  16,29       337    337      0.0      0.0     29.9     19.8    159.2     19.8  -
  16,30       331    330      0.0      0.1      0.1     25.2     40.9      8.8  -
  16,31       351    335      8.1      1.1     10.2     29.7      0.0      0.0  -
  16,33       332    332     11.7      0.2     97.7     29.7    157.8      5.8  -
  16,34       352    336      8.1      1.1      0.2     29.7      0.0      9.9  -
  16,35       329    329      0.0      0.0     10.0     29.7     10.0      9.9  -
  16,36       340    340      0.0      0.0     29.9     29.7    339.7      4.2  -
  16,37       338    338      0.0      0.0      0.0     29.7     29.9      0.0  -
  16,38       345    325     20.5      1.6     26.6     29.4    292.7      0.0  -
  16,40       340    340      0.0      0.0     53.1     15.1    308.5      0.0  -
  16,41       326    326      0.0      0.0      0.0      9.9     59.7      0.0  -
  16,42       344    328      8.1      1.1      0.7      3.4     10.0      0.0  -
  16,43       323    323      0.0      0.0      0.0      0.0     10.0      0.0  -
  16,44       286    270      8.6      1.8     59.8      0.0    199.0      0.5  -
  17,0        249    233      9.1      1.1      0.2     29.7      0.1     19.6  -
  17,2        260    248      4.8     21.4     96.9    102.8    310.8     76.8  sram_1r1w_128x64
  17,3        235    214      8.2     34.6      4.7    114.1     25.9    139.3  sram_1r1w_128x64
  17,4        246    226      8.3     54.0     61.2    135.0    326.0    164.3  sram_1r1w_128x64
  17,5        249    219     29.6    100.6    126.6    153.1    270.1    187.8  sram_1r1w_128x64
  17,10       377    351     26.2    123.2    120.5    242.3    228.1    446.1  -
  17,23       387    372      5.3    211.0      9.6    497.2      6.0    764.4  -
  17,28       373    344     59.5    205.5    166.7    441.0    334.0    747.3  -
  17,29       348    318     10.7    178.3     71.7    371.5    133.2    769.6  -
  17,31       301    299      0.1    130.0     10.0    386.3      3.9    788.8  -
  17,34       368    344      0.7     99.4      9.0    474.4     16.2    698.6  -
  17,35       312    303      0.3     88.3     14.4    483.5     18.2    697.2  -
  17,39       309    305     10.1     76.4     42.0     50.4    310.6    311.6  -
  17,42       306    303      0.1     17.4     10.4     25.0     14.3    137.0  -
  17,43       307    290      9.3      5.0      0.5     35.5     10.1    131.6  -
  17,44       245    242      0.1      0.4     79.3     23.8    181.6     69.0  -
  18,10         7      7      1.5      0.7     14.1      0.5      2.0      6.8  sched_bank
  18,22        36     36      0.0      0.0     10.0      0.0     49.8     19.8  sched_bank
  18,33        27     27      0.9      8.8     12.6      0.9      3.7     38.8  sched_bank
  18,34         6      6      0.0      9.9      0.0      0.0      0.0     39.6  sched_bank
  28,0        215    199      6.3      1.0      3.4      0.0      0.0      0.0  sched_bank
  28,1        264    248      6.3      1.0      3.4      0.0      0.0      0.0  sched_bank
  28,3        275    253      9.9      1.6     49.3      0.0      0.0      0.0  sched_bank
  28,4        271    265      3.0      0.3     47.9      0.0      0.0      0.0  sched_bank
  28,5        282    258     10.0      1.4     67.6      0.0      0.0      0.0  sched_bank
  28,6        297    279     27.9      9.4     80.0      9.5     42.4      8.2  sched_bank
  28,8        271    261      4.5      0.2     80.5     19.8      0.0      0.0  sched_bank
  28,10       189    181      3.1      0.4      0.2     19.8      0.0      0.0  sched_bank
  28,11       119    101      6.3      1.4      7.6     11.8      3.1      0.0  sched_bank
  28,14       291    261     13.8      1.9    113.3      0.0      8.4      5.2  sched_bank
  28,15       344    313     32.6      9.1     68.9      6.6     90.4     19.7  sched_bank
  28,16       284    261      9.1      1.4     60.0      0.0      0.0      0.0  sched_bank
  28,17       273    265      2.1      0.3     68.2      3.2      4.1      7.7  sched_bank
  28,18       285    260     11.0      2.1     73.9      9.5      0.0     29.7  sched_bank
  28,19       270    250      9.3     11.4    101.4      0.0      0.0     29.7  sched_bank
  28,20       294    271      5.2     10.7    123.1      0.0      0.0     29.7  sched_bank
  28,21       292    268      8.4     12.3     87.3      0.9      0.5     28.0  sched_bank
  28,23       271    255      6.6     10.9      3.1      9.9      0.0     19.8  sched_bank
  28,24       262    261      0.1      1.0      0.1     18.7      0.0     19.8  sched_bank
  28,25       291    252     62.3      2.6     35.0     19.8      0.0     19.8  sched_bank
  28,26       307    279     40.0      6.0     51.8     31.4     83.7     32.7  sched_bank
  28,28       282    262     39.3      0.9     18.6     19.8      0.0     19.8  sched_bank
  28,29       308    266     59.8      2.3     28.5     11.1      6.0     10.4  sched_bank
  28,30       301    253     58.5      2.4     61.9      9.9      0.0      9.9  sched_bank
  28,31       294    269     51.6      0.9     39.2      9.9      0.0      9.9  sched_bank
  28,32       303    262     49.6      2.1    102.7      9.9      0.0      9.9  sched_bank
  28,33       105    105      0.6      0.1      0.0      9.9      0.0      9.9  sched_bank
  28,34       194    178      6.5      1.4      2.5      9.9      0.0      9.9  sched_bank
  28,35       256    254      3.3      0.7      2.5     10.2      0.0      8.7  sched_bank
  28,36       299    263     51.1      3.2     33.3      9.4      0.0      9.9  sched_bank
  28,38       301    261     40.1      5.0     50.2     15.2     52.5     22.4  sched_bank
  28,40       297    263     42.0      2.7     20.0      8.8      0.0      0.0  sched_bank
  28,44       203    203      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank

q32, seed 6::

  window    cells   fill    M2 um    M3 um    M4 um    M5 um    M6 um    M7 um  macro edge
  0,2         259    259      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  0,3         294    265     15.3      1.7     99.1      0.1      4.8      0.0  sched_bank
  0,4         269    265      5.9      0.4     28.0      0.0      0.0      0.0  sched_bank
  0,6         282    266     13.6      4.5     79.2     12.5     43.2     26.6  sched_bank
  0,8         281    269     11.1      0.4     88.1      0.1      2.5     39.6  sched_bank
  0,9         298    277     17.4      0.9    151.0      0.1      9.6     39.6  sched_bank
  0,10        224    196     13.1      5.7     52.3      2.6      9.0     22.3  sched_bank
  0,11        105    105      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  0,12        271    255      6.0      1.0      3.4      0.0      0.0      0.0  sched_bank
  0,13        259    259      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  0,14        279    254      8.3      1.5     71.5      2.3     16.5      1.4  sched_bank
  0,16        287    267     17.3      1.3     23.4      0.0      2.6      0.0  sched_bank
  0,17        265    256      3.0      6.0     65.8      0.7      7.5      4.5  sched_bank
  0,18        302    275     15.9     21.3     75.7      0.1      9.9     19.8  sched_bank
  0,19        294    272     17.2     16.6    100.2      2.4      4.7     19.8  sched_bank
  0,22         38     26      3.0      2.0      1.6      7.5     19.7     29.1  sched_bank
  0,24        269    264      2.4     18.8      0.1      9.2      0.7     46.1  sched_bank
  0,26        325    295     35.1      6.5    167.3     17.3     61.7     48.2  sched_bank
  0,27        269    249     12.1      1.3     26.7     10.0      9.9     34.6  sched_bank
  0,28        284    275     13.0     10.1     39.4     14.7      5.4     20.1  sched_bank
  0,29        297    266     39.7      3.4     37.8     19.8      2.5      9.9  sched_bank
  0,30        296    261     48.2      2.3     63.0     15.9      4.7     13.8  sched_bank
  0,31        281    270      6.5      0.4     73.6     10.0      4.8     19.8  sched_bank
  0,33        107    106      0.3      0.1      0.1      3.7      4.8     19.8  sched_bank
  0,34        197    180      7.4      1.6      2.0      6.4      0.4     13.0  sched_bank
  0,35        252    252      0.0      0.0      0.0      9.9      0.0      9.9  sched_bank
  0,36        271    255      8.0      1.1      0.2      9.9      0.0      9.9  sched_bank
  0,37        306    282     22.1      4.9    136.3     17.4     37.1     14.4  sched_bank
  0,39        266    261      5.7      0.5     29.0     10.0      7.6      9.9  sched_bank
  0,40        303    274     29.4      3.3     60.5      4.2      2.6      3.6  sched_bank
  0,41        295    261     60.2      1.7     33.0      0.0      2.3      0.0  sched_bank
  0,42        297    279     26.8      0.5     87.9      0.1      4.7      0.0  sched_bank
  0,43        313    276     25.5      1.9    157.0      0.1      4.9      0.0  sched_bank
  0,44        217    211      3.3      0.4     45.2      0.0      2.3      0.0  sched_bank
  13,0        116    116      0.0      0.0      0.2    159.4      3.4    114.9  sched_bank
  13,1        180    144     32.5     91.2     22.1    181.2      6.2    107.9  sched_bank
  13,3        226    172     35.8    120.5     35.0    126.4    152.5     30.3  sched_bank
  13,4        185    185      0.8     60.5     96.7    142.1    353.0     31.6  sched_bank
  13,5        202    186      7.1     43.6     29.6    140.8     91.4     29.7  sched_bank
  13,8        158    153      0.4     23.3     12.8     76.0      1.1    131.5  sched_bank
  13,9        158    146      6.1     31.2      0.5     57.6      2.9    139.2  sched_bank
  13,10       191    164     20.2     42.8     82.4    102.3    187.3    239.8  sched_bank
  13,11       173    172      0.0     39.6      3.3     87.0     12.0    320.8  sched_bank
  13,12       159    149      5.3     41.6      2.1     80.7      1.8    332.1  sched_bank
  13,14       155    151      5.1     56.1     12.9    107.9     74.0    355.1  sched_bank
  13,17       204    185      8.9    129.4    130.5    493.1    158.2    610.4  sched_bank
  13,18       218    188      2.2    141.2     31.8    498.4     46.9    622.7  sched_bank
  13,22       190    182      0.9    172.2      4.9    552.6     65.3    683.0  sched_bank
  13,23       164    151      6.2    161.4      4.0    569.2     11.5    683.3  sched_bank
  13,25       180    163      6.6    186.1     14.9    600.3     23.0    634.2  sched_bank
  13,26       225    179     35.9    216.7    155.2    542.9    224.0    639.2  sched_bank
  13,28       235    198      4.1    151.6     95.5    486.2    139.0    718.0  sched_bank
  13,29       173    163      3.3     99.2     53.9    506.2     78.4    747.2  sched_bank
  13,31       172    157      6.1     84.9      3.0    497.6      3.7    753.5  sched_bank
  13,35       180    161      2.7     88.6      5.9    489.5     10.9    714.0  sched_bank
  13,36       191    173      0.9     91.8      6.1    491.4     24.1    687.1  sched_bank
  13,37       186    167      0.5     72.5     39.0    469.3    139.8    694.9  sched_bank
  13,39       171    162      0.4     37.6     15.4    128.5     87.9    392.1  sched_bank
  13,41       150    147      0.1     19.9      2.0     73.6     32.8    250.6  sched_bank
  13,43       151    149      0.0      0.5      0.5     71.1      3.5    263.8  sched_bank
  13,44       131    119      9.6      1.5     62.5     43.6    183.3    127.5  sched_bank
  14,0        263    259      2.3      0.7      1.0     61.8      9.8     19.5  -
  14,5          9      9      0.0      0.3     36.0    164.3    170.9     90.9  sram_1r1w_128x64
  14,9        335    325     11.1    145.8      7.1    130.2      0.0     89.0  -
  14,11       319    313      2.1     70.0     14.1    109.9     72.3    115.3  -
  14,20       357    333     20.5    111.8     59.9    225.2     67.5    313.5  -
  14,21       353    344     21.9     83.5     21.6    222.7     37.9    288.6  -
  14,22       347    328     10.1     66.5      1.0    170.6      3.3    260.1  -
  14,23       345    335      7.3     65.6      0.2    161.6      0.1    257.0  -
  14,24       334    332      0.1     66.3      9.5    162.1      6.5    245.6  -
  14,25       323    316      3.0     62.0     18.1    146.7      2.8    213.2  -
  14,26       313    309     21.4     58.0    105.5    122.0    329.5    209.1  -
  14,27       322    308     32.6     50.1    157.2    136.4    345.5    204.2  -
  14,30       321    321      0.0     34.7      0.0     79.1     20.3    138.8  -
  14,31       334    326      2.3     30.4      0.2     78.5      0.0    138.4  -
  14,32       336    330      2.4     30.3      7.7     83.2     43.1    131.9  -
  14,34       335    322      3.1     49.3      3.7     92.2      0.7    127.0  -
  14,36       328    320      3.0     41.0      0.9     99.7     11.3    129.5  -
  14,37       325    323      0.0     39.6     12.4     92.8    133.6    146.4  -
  14,38       329    317     42.7     40.4     28.6     73.2    715.9    107.1  -
  14,39       326    325      1.5     22.1     24.1     52.1    130.1     51.7  -
  14,40       326    322      2.8     17.0     24.7     26.8    272.9     53.2  -
  14,41       322    321      0.0      8.6      0.0     11.1     49.3     49.4  -
  14,42       339    329      2.3      0.8      8.4      8.3      1.5     42.9  -
  14,43       325    320      2.1      0.5      1.3      0.1      0.3     39.6  -
  14,44       262    255      1.9      0.1     40.2      2.6    328.7     18.2  -
  15,0        240    228      4.0      0.6     13.3    156.6     18.6     20.9  -
  15,1        295    294      0.8      0.9      0.0    148.7      0.0     19.8  -
  15,3         36     36     12.5     39.4     91.3    207.7    275.6     10.9  sram_1r1w_128x64
  15,4         37     37      6.7     50.2     62.9    328.5    633.5     29.2  sram_1r1w_128x64
  15,20       186    118     71.3     47.4     86.6      3.2    113.2      9.9  cluster_pll
  15,24       112    112      0.0      0.0      9.7      0.0     15.7      1.8  cluster_pll
  15,25       302    289      5.3      2.9      4.5      0.0      9.1     16.8  -
  15,26       303    302     19.4      9.9     90.9      0.2    337.9     18.7  -
  15,29       307    295      5.2      0.6     19.4      0.0    135.9      0.0  -
  15,30       289    289      0.0      0.0      0.0      0.0     19.4      0.0  -
  15,31       298    298      0.0      0.0      0.0      0.0      0.0      0.0  -
  15,32       304    292      4.0      0.6      2.1      0.0     48.5      0.0  -
  15,33       312    312     19.4      0.0     68.0      0.0    233.0      0.0  -
  15,34       306    306      0.0      0.0      0.0      0.0      0.0      0.0  -
  15,35       294    294      0.0      0.0      0.0      0.0      0.0      0.0  -
  15,36       305    293      5.2      0.6      0.0      0.0      9.7      0.0  -
  15,38       292    292     29.1      0.0     19.4      0.0    718.3      0.0  -
  15,39       298    298      0.0      0.0     19.4      0.0    135.9      0.0  -
  15,40       307    295      5.2      0.6      9.7      0.0    271.8      0.0  -
  15,41       289    289      0.0      0.0      0.0      0.0     48.5      0.0  -
  15,43       296    284      4.0      0.6      2.1      0.0      0.0      0.0  -
  15,44       234    234      0.0      0.0     58.2      0.0    310.6      0.0  -
  16,0        265    265      0.0      0.0     16.0    664.1     14.9    375.9  -
  16,25       327    327      0.0      0.0      0.0      0.0     19.4      0.0  -
  16,26       341    341     19.4      0.0     87.4      0.0    339.8      0.0  -
  16,27       340    330     36.6      1.0    136.1      0.0    349.5      0.0  -
  16,28       344    344      9.7      0.0     68.0      0.0    203.9      6.3  -
  16,29       340    340      0.0      0.0     19.4      0.0    135.9      9.9  -
  16,30       326    326      0.0      0.0      0.0      0.0     19.4      9.9  -
  16,31       341    331      6.1      0.9      0.2      0.0      0.0      9.9  -
  16,33       321    321     19.4      0.0     68.0      0.0    233.0      9.9  -
  16,34       342    332      6.1      1.0      0.2      0.0      0.1      0.5  -
  16,35       328    328      0.0      0.0      0.0      0.0      0.0      0.0  -
  16,36       342    342      0.0      0.0      0.0      0.0      9.7      0.0  -
  16,37       335    335      0.0      0.0      9.7      0.0    135.9      0.0  -
  16,38       340    330     36.7      1.0     15.8      0.5    722.1      0.2  -
  16,39       339    339      0.0      0.0     19.4      0.0    135.9      0.0  -
  16,40       338    338      0.0      0.0      9.7      0.1    271.8      0.0  -
  16,41       325    325      0.0      0.0      0.0      0.0     48.5      0.0  -
  16,42       344    334      6.1      0.9      0.2      0.0      0.0      0.0  -
  16,44       264    264      0.0      0.0     58.2      0.0    310.6      0.0  -
  17,0        232    232      0.0      0.0      4.5    524.8     17.7    237.2  -
  17,3        487    393     92.7    394.3    227.0    186.3    324.2     70.5  -
  17,24       120    113      4.2      0.6      8.3      0.0      9.7      2.1  cluster_pll
  17,27       297    291     30.8      0.1    135.9      0.0    349.5      9.9  -
  17,28       300    299      9.7      0.0     68.0      0.1    203.9      9.6  -
  17,29       296    296      0.0      0.0     19.4      0.0    135.9      9.9  -
  17,30       288    288      0.0      0.0      0.0      0.0     19.4      9.9  -
  17,31       303    297      2.0      0.2      0.0      0.0      0.0      9.9  -
  17,32       297    297      0.0      0.0      0.0      0.0     48.5      9.9  -
  17,33       290    290     19.4      0.0     68.0      0.0    233.0      9.9  -
  17,34       302    295      2.0      0.2      0.0      0.1      1.1      9.9  -
  17,35       288    288      0.0      0.0      0.0      0.0      0.0      9.9  -
  17,36       298    298      0.0      0.0      0.0      0.0      9.7      9.9  -
  17,37       296    296      0.0      0.0      9.7      0.0    135.9      9.9  -
  17,38       295    289     30.8      0.1      9.7      0.0    728.0     10.3  -
  17,39       296    295      0.0      0.0     19.5      7.2    128.5      7.7  -
  17,40       303    301      2.7      0.2      7.7      2.3    271.8      0.0  -
  17,41       289    289      0.0      0.0      0.0      0.0     48.5      0.0  -
  17,42       302    296      2.0      0.2      0.0      0.0      0.0      0.0  -
  17,43       294    288      0.7      0.3      0.7      0.0      0.0      0.0  -
  17,44       232    232      0.0      0.0     58.2      0.0    310.6      0.0  -
  18,0        278    262      6.0      1.8      3.6     35.1      1.6      9.8  -
  18,2         71     62     27.0    125.7    115.7     55.7     69.9      9.9  sram_1r1w_128x64
  18,5         34     18     27.3    132.2    129.8    576.0    403.9    333.2  sram_1r1w_128x64
  18,14       358    338     15.4     52.2     45.0    205.4    115.7    384.9  -
  18,20       151    121     38.5     25.4     95.2      6.1     83.3      2.6  cluster_pll
  18,24       127    127      0.0      6.6     17.9      0.0      9.7      0.0  cluster_pll
  18,25       339    322      8.5     23.9      0.2      7.0     15.8      0.0  -
  18,26       330    330     19.4     19.8     89.6      9.9    339.8      0.0  -
  18,27       325    325     29.1     19.8    135.9      9.9    349.5      0.4  -
  18,28       334    334      9.7     11.8     65.7      9.9    203.9      0.0  -
  18,29       349    333     10.9      5.1     19.6      9.9    135.9      0.0  -
  18,30       325    325      0.0      0.0      0.0      9.9     19.4      0.0  -
  18,31       333    333      0.0      0.0      0.0      9.9      0.0      0.0  -
  18,32       348    332      5.3      1.8      3.1      9.9     48.5      0.0  -
  18,33       327    327     19.7      0.1     68.0      9.9    233.0      0.0  -
  18,34       331    330      0.0      2.2      0.0      7.5      0.0      0.0  -
  18,35       319    319      0.0      0.0      0.0      9.9      0.0      0.0  -
  18,36       348    332      8.4      1.3      0.2      9.9      9.7      0.0  -
  18,37       332    332      0.0      0.0      9.7      9.9    135.9      0.0  -
  18,38       323    323     29.1      0.0      9.7      9.9    728.0      0.0  -
  18,39       334    334      0.0      0.0     20.3     14.8    126.2      0.0  -
  18,40       346    330      8.4      1.3      9.9     12.9    271.8      0.0  -
  18,41       326    326      0.0      0.0      0.0      9.9     48.5      0.0  -
  18,42       332    332      0.0      0.0      0.0      9.9      0.0      0.0  -
  18,43       342    325      5.4      2.0      3.7      9.3      0.0      0.0  -
  19,0        262    260      0.7      0.4     15.2     22.0      4.4      0.0  -
  19,1        316    316      0.0      0.0      0.0     19.8      0.0      0.0  -
  19,2         62     60      0.7      0.2     30.1      7.1     67.4      0.0  sram_1r1w_128x64
  19,13       322    319      3.3     16.5    139.5    186.2     16.9     99.2  -
  19,14       308    306      0.8     18.4     62.4    271.8    102.7    123.0  -
  19,15       319    318      0.9     40.0    227.2    236.7    477.3    118.0  -
  19,16       383    321     69.9    149.2    193.5    174.5    213.7    127.1  -
  19,17       405    315     85.5    140.2    227.0    104.6    281.2    134.7  -
  19,18       322    299     12.5     26.6     65.5    126.3     43.3    164.6  -
  19,19       310    305      5.7     12.1     54.1    131.3     10.6    180.1  -
  19,22       312    289      7.8     49.8     14.8    166.0     12.1    208.3  -
  19,24       310    309      0.0     29.3     19.8    143.5     15.4    195.1  -
  19,25       323    321      0.7     19.7     20.3    112.4     12.1    187.9  -
  19,27       330    326     30.2     19.8    162.6     83.2    329.8    176.4  -
  19,28       344    337      9.9     16.9     59.3     92.4    210.6    127.2  -
  19,29       346    336      2.5     25.0     21.5     95.0    135.7    103.5  -
  19,30       331    326      0.1     28.5      0.8     86.7     20.5    108.8  -
  19,31       338    334      1.5     20.3      1.9     80.4      3.8    113.7  -
  19,33       311    311     22.8     19.9     79.6     71.2    217.2    117.8  -
  19,34       332    329      0.8     20.4      0.2     69.3      0.3    118.3  -
  19,35       324    324      0.0     20.1      0.0     69.2      0.0    118.7  -
  19,37       337    334      0.1      0.1     12.7     81.3    136.7    112.8  -
  19,38       336    328     30.7      2.0     30.7     67.5    717.9    117.5  -
  19,39       341    335      4.7      4.8     20.8     40.0    126.7     51.5  -
  19,40       330    330      0.0      0.0     26.7     12.2    271.8      9.4  -
  19,41       324    324      0.0      0.0      0.0      0.0     48.5      0.0  -
  19,42       334    332      0.7      0.2      0.2      0.0      0.0      0.0  -
  19,43       323    321      0.7      0.4      0.2      0.0      0.0      0.0  -
  19,44       261    261      0.0      0.0     70.0      0.0    308.6      0.0  -
  20,0        132    118      8.3     19.5      8.8     75.6      2.3     21.9  sched_bank
  20,1        165    165      0.0     21.2      0.7     79.1      0.0     19.8  sched_bank
  20,2        256    201     27.7     52.1     14.1     40.2     18.7     36.5  sched_bank
  20,3        230    213      9.3     10.9     21.3     33.4    143.5     46.8  sched_bank
  20,5        255    204     36.9    119.3     48.1     73.7     85.4     78.5  sched_bank
  20,12       228    211      7.8    171.4      7.2    164.9      8.7    207.7  sched_bank
  20,15       216    194      8.9    193.3    201.6    178.6    321.4    319.3  sched_bank
  20,19       222    214      0.6    179.5     17.5    294.5      8.0    518.6  sched_bank
  20,22       249    240      4.5    107.9     25.9    183.9     61.9    453.9  sched_bank
  20,23       235    219      7.6    102.1      0.6    202.9      1.3    453.2  sched_bank
  20,24       206    202      0.8    104.1      3.4    219.8     14.6    452.3  sched_bank
  20,25       206    180     10.0    109.5      9.7    250.9      8.5    421.7  sched_bank
  20,29       204    181     10.1     56.5     62.7    140.0     64.3    464.2  sched_bank
  20,30       182    174      2.7     43.1     23.3    143.9      5.1    455.7  sched_bank
  20,31       167    152     10.3     44.6      0.1    137.1      1.1    456.0  sched_bank
  20,32       172    157      8.4     50.2     13.7    150.9     25.7    441.5  sched_bank
  20,34       208    184      9.2     46.5      3.2    185.9      3.6    410.3  sched_bank
  20,39       171    155     11.0     50.3     23.5     37.8     77.0    135.2  sched_bank
  20,40       156    154      0.1     33.2     51.4     17.3    160.9     64.1  sched_bank
  20,41       144    144      0.0      6.7      3.6     19.8     30.9     18.3  sched_bank
  20,43       165    151      8.3      0.7      0.0      0.0      0.0      9.9  sched_bank
  33,0        215    199      6.3      1.3      3.1      0.0      0.0      0.0  sched_bank
  33,1        264    248      6.3      1.3      3.1      0.0      0.0      0.0  sched_bank
  33,2        259    259      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  33,5        284    263     18.8      1.4     33.1      0.0      0.0      0.0  sched_bank
  33,6        284    270     25.1      9.2     70.1      2.9     41.0      9.5  sched_bank
  33,9        316    291     28.9     11.8    154.1      4.7      0.0     17.6  sched_bank
  33,10       208    184     14.4     14.6     49.1      0.3      3.5      0.0  sched_bank
  33,11       105    105      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  33,12       271    255      6.0      1.0      3.4      0.0      0.0      0.0  sched_bank
  33,13       259    259      0.0      0.0      0.0      0.0      0.0      0.0  sched_bank
  33,14       280    255     14.4      1.5     70.3      1.8      5.1      2.6  sched_bank
  33,15       308    283     32.8      8.5     92.6      7.8     72.8     12.9  sched_bank
  33,17       267    258     11.9      3.0     58.4      0.0      2.5      2.4  sched_bank
  33,19       283    263     16.5     10.9     97.6      0.0      0.0     29.7  sched_bank
  33,20       319    287     32.4     11.3    160.6      0.0      0.0     29.7  sched_bank
  33,21       287    265     19.4     14.9     54.3      0.4      5.9     16.5  sched_bank
  33,22        47     31      3.1     23.3      5.1     24.4     34.8     24.6  sched_bank
  33,23       281    262      6.4     29.0      3.2     27.2      0.0     43.4  sched_bank
  33,24       259    259      0.0     29.7      0.4     29.7      0.0     39.6  sched_bank
  33,25       273    252      8.3     20.4      0.3     27.3      0.2     35.6  sched_bank
  33,27       269    250     15.1     11.1     28.3      9.9      0.0     39.6  sched_bank
  33,28       280    273     10.0     10.4     41.0      9.9      0.0     39.6  sched_bank
  33,30       296    260     59.4      5.4     54.7      0.0      3.1     36.0  sched_bank
  33,32       332    290     30.8      2.1    199.1      9.9      0.0     29.7  sched_bank
  33,33       109    107      2.2      0.4      1.4      4.0      9.8     27.3  sched_bank
  33,34       198    181      7.0      1.4      2.6      0.5      0.2     19.2  sched_bank
  33,35       252    252      0.0      0.0      0.0      0.0      0.0     19.8  sched_bank
  33,36       271    255      8.0      1.1      0.2      0.0      0.0     19.8  sched_bank
  33,38       284    258     20.0      2.8     55.6     13.0     22.7     25.4  sched_bank
  33,39       267    262     14.9      0.5     27.5      9.9      0.0     19.8  sched_bank
  33,43       314    277     37.3      2.1    150.5      0.0      0.0      0.0  sched_bank
