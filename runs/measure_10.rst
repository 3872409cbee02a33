..
   ==========================================================================
   measure_10.rst             Power, cells and hold of release 1.0
   ==========================================================================

====================================
Power, cells and hold of release 1.0
====================================

Release 1.0 places 218,378 cells (eight banks of 23,335 and a top of
31,698) and draws 105.7 mW at TT on the workload. The next release must
come down to at most 200,000 cells and 100.0 mW. This record measures
where both figures come from on the frozen 1.0 build, the bank of bank_11
and the top of top_10, without changing either layout.

1 Power at TT on the workload
=============================

1.1 Bank
--------

``scripts/power_breakdown.py`` splits the bank_11 sign-off run's power of
each instance into the classes below and adds what sign-off adds on top of
the instances. The sum matches the run's ``power_mw`` of 10.819 mW, and
its macro part matches ``macro_power_mw`` (9.631 mW).

==================================  =======  =========  ======
Class                               Cells    mW         Share
==================================  =======  =========  ======
Clock tree and clock gates          393      0.642      5.9%
Registers                           4,572    0.347      3.2%
Combinational cells                 18,370   0.200      1.9%
Queue macros, own Liberty           2        5.631      52.0%
Queue macros, limits' estimate      2        4.000      37.0%
Total                                        10.819     100%
==================================  =======  =========  ======

Each queue macro draws 2.686 mW of internal power and 0.129 mW of leakage
at its own Liberty figures. The internal power is that of its clock pin,
1.345 pJ on each edge at 1 GHz, and the macros are never enabled on the
workload (``ce_in`` is low throughout, with no transition), so it is
drawn whether the macro is used or not. The limits' estimate of 2.0 mW for
each ``fakeram_256x64`` is added on top of that. The logic draws 1.188 mW.
Over the instances, internal power is 6.149 mW, switching 0.398 mW and
leakage 0.272 mW (4.0%).

The registers of the bank by unit are listed below. The head registers
sit behind clock gates and draw about 0.01 uW each, while the ungated
registers of ``u_body`` draw 1.2 uW each.

=====================  =========  ========  ==========
Unit                   Registers  mW        uW each
=====================  =========  ========  ==========
``u_body``             185        0.225     1.22
block level            332        0.064     0.19
``g_head[*].u_head``   3,480      0.040     0.01
``u_body.u_buffer``    552        0.016     0.03
``u_select``           23         0.002     0.08
=====================  =========  ========  ==========

The bank has 56 clock gates (0.020 mW together). Their enable duty on the
workload and the registers that each one clocks, counted through the
clock tree of the routed netlist, are these.

=====================================  =====  ==================  =========
Gate                                   Count  ENA duty            Registers
=====================================  =====  ==================  =========
head 0, dynamic and static             2      0.0221, 0.0126      20, 124
head 1, dynamic and static             2      0.0011, 0.0011      20, 124
heads 2 to 23, dynamic and static      44     0                   20, 124
``u_append_gate``                      1      0.0137              150
``u_bcast_gate``                       1      0.2122              84
``u_body.u_buffer`` entry 0            1      0.0137              136
``u_body.u_buffer`` entries 1 to 3     3      0                   136
``u_dispatch_gate``                    1      0.0137              80
``u_select.u_mask_gate``               1      0.0597              23
=====================================  =====  ==================  =========

1.2 Top
-------

The top's run is split in the same way. The ``report.json`` of the
sign-off folder kept for release 1.0 (``build/ref10/signoff_top``) holds
no power figure, because its power check stopped on the bank's report
(``macro.report: build/signoff_bank is empty or is not a file``), but its
``instances.tsv`` was written. Its layout is also the one before the last
repair on the routed database. The run whose figure is recorded in
``signoff.csv`` (105.711 mW) is the power, drop and levels run on the
final layout, whose instances were split too. The two differ by 0.045 mW.
Cell counts are those of the final layout.

==================================  =======  ==========  ==========  ======
Class                               Cells    mW, kept    mW, final   Share
==================================  =======  ==========  ==========  ======
Clock tree                          248      3.075       3.081       2.9%
Registers                           4,703    5.815       5.814       5.5%
Combinational cells                 26,747   1.821       1.771       1.7%
Event file macros, own Liberty      2        1.284       1.284       1.2%
PLL, own Liberty                    1        2.100       2.100       2.0%
Event file macros, estimate         2        3.000       3.000       2.8%
PLL, estimate                       1        2.100       2.100       2.0%
Banks at 10.82 mW each              8        86.560      86.560      81.9%
Total                                        105.756     105.711     100%
==================================  =======  ==========  ==========  ======

For the final layout, the instance rows (14.051 mW), the limits'
estimates (5.100 mW) and the banks at the top configuration's figure
(86.560 mW) add up to the run's ``power_mw`` exactly. The PLL is counted
twice. Its own Liberty view already gives it 2.100 mW of leakage, which
is the 3 mA at 0.7 V of the limits' ``macro_mw.cluster_pll``, and sign-off
adds that estimate again. Leakage is 2.515 mW of the final layout's
14.051 mW of instance rows, 2.487 mW of it in the macros.

The top has no clock gate, so every one of its 4,703 registers is clocked
on every cycle at 1.2 to 2.2 uW. The fifteen units that draw the most are
these.

=================================  =========  ========  ==========
Unit                               Registers  mW        uW each
=================================  =========  ========  ==========
``u_decl_stage.u_event_file``      951        1.158     1.22
``u_decl_stage.u_occupancy``       848        1.028     1.21
``u_decl_stage.u_tail_table``      603        0.700     1.16
``u_decl_stage.u_assembly``        410        0.505     1.23
``u_decl_stage.u_descriptor``      353        0.434     1.23
``u_decl_stage.u_input``           318        0.433     1.36
block level                        252        0.313     1.24
``u_decl_stage.u_place``           161        0.196     1.21
``u_decl_stage.u_rename``          70         0.100     1.43
``u_provide_input5``               32         0.071     2.23
``u_provide_input2``               32         0.071     2.22
``u_provide_input0``               32         0.070     2.18
``u_core_regs``                    56         0.069     1.23
``u_provide_input7``               32         0.068     2.14
``u_decl_stage``                   56         0.068     1.22
=================================  =========  ========  ==========

The event file macros are enabled much of the time on the workload.

=================================================  ====================  ====================
Macro                                              ``r0_ce_in`` duty     ``w0_ce_in`` duty
=================================================  ====================  ====================
``u_decl_stage.u_event_file.u_declared.u_macro``   0.509 (11.6 per us)   0.330 (134.6 per us)
``u_decl_stage.u_event_file.u_provided.u_macro``   0.509 (11.6 per us)   0.330 (76.3 per us)
=================================================  ====================  ====================

Of the 105.7 mW, the macros at their Liberty figures and estimates take
85.5 mW. The sixteen queue macros take 77.0 mW (45.0 mW at their own
Liberty figures, 43.0 mW of it clock pin power, and 32.0 mW of estimate),
the event file 4.3 mW and the PLL 4.2 mW. The logic
of the eight banks takes 9.5 mW and that of the top 10.7 mW.

``scripts/power_breakdown.py`` was seen to fail on a truncated copy of the
bank's table (``tests/cases/power_truncated``)::

  POWER FAIL: tests/cases/power_truncated/power/instances.tsv line 41: 3 fields, 6 expected

2 Cells by origin
=================

``scripts/cell_origins.tcl`` counts the placed cells of each final
database by origin.

====================  =========  =========  ===========================
Origin                Bank       Top        All levels (8 banks + top)
====================  =========  =========  ===========================
Synthesis             18,473     25,419     173,203
Tie cells             2          24         40
Port buffers          282        1,154      3,410
Design repair         3          86         110
Timing repair         1,748      3,101      17,085
Hold repair           2,490      1,670      21,590
Clock tree            337        244        2,940
Placed cells          23,335     31,698     218,378
====================  =========  =========  ===========================

Timing repair is made of ``rebuffer`` cells (1,554 in the bank, 748
buffers and 806 inverters, and 2,929 at the top, 751 buffers and 2,178
inverters) and ``remap`` cells (194 and 172). There is no ``split`` or
``clone`` cell. The bank's hold cells are 2,146 BUFx2 and 344 BUFx4. The
top's are 991 HB1xp67, 346 HB2xp67, 57 HB3xp67, 9 HB4xp67, 192 BUFx4 and
75 BUFx2.

The stage that added each class was found by counting the same classes in
the database of each stage and by the repair messages of its log. The
bank's counts by stage are these.

=======================  ======  ======  ========  =====  =====  =====  ==========================================
Stage                    Ports   Design  Rebuffer  Remap  Hold   Clock  Log
=======================  ======  ======  ========  =====  =====  =====  ==========================================
3_3 global placement     282     0       1,654     0      0      0      RSZ-0027 190, RSZ-0028 93; GPL-0107
3_4 resizing             282     2       1,654     0      0      0      RSZ-0038 2
4_1 clock tree           282     2       1,554     194    1,741  337    RSZ-0059 273 removed, RSZ-0040 158,
                                                                        RSZ-0032 1,741
5_1 global routing       282     3       1,554     194    2,490  337    RSZ-0032 749
6 final                  282     3       1,554     194    2,490  337
=======================  ======  ======  ========  =====  =====  =====  ==========================================

The top's are these. Its logs ``4_1_cts.log`` and ``5_4_eco.log`` are
left from earlier runs, and ``4_cts.log``, ``5_4_shift.log`` (the same as
``eco_shift.log``) and ``5_5_eco.log`` (``eco.log``) belong to top_10.

=======================  ======  ======  ========  =====  =====  =====  ==========================================
Stage                    Ports   Design  Rebuffer  Remap  Hold   Clock  Log
=======================  ======  ======  ========  =====  =====  =====  ==========================================
3_3 global placement     1,138   0       2,998     0      0      0      RSZ-0027 337, RSZ-0028 698; GPL-0107
3_4 resizing             1,138   308     2,998     0      0      0      RSZ-0038 308
4 clock tree             1,154   84      2,882     172    346    244    RSZ-0059 700 removed, RSZ-0040 334,
                                                                        RSZ-0032 346
5_1 global routing       1,154   85      2,929     172    435    244    RSZ-0040 28, 58, 24; RSZ-0032 89
5_4 shift repair         1,154   85      2,929     172    1,533  244    RSZ-0032 1,098 (350 shift endpoints)
5_5 functional repair    1,154   86      2,929     172    1,670  244    RSZ-0032 137, RSZ-9495 padding
6 final                  1,154   86      2,929     172    1,670  244
=======================  ======  ======  ========  =====  =====  =====  ==========================================

Nearly every ``rebuffer`` cell comes from the timing-driven global
placement (GPL-0107, whose last iteration is not virtual and keeps its
buffers). The clock tree stage's repair then removes some and adds the
``remap`` cells, and at the top global routing's repair adds 47 more. The top's
last 137 hold cells were added where no endpoint failed. The repair log
says::

  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-9495] 184 endpoints meet hold too narrowly for coupling and variation. They are padded ...
  [INFO RSZ-0032] Inserted 137 hold buffers.

3 Hold repair
=============

``scripts/hold_paths.tcl`` follows each hold cell (``hold<N>``) forward
through further hold cells and port buffers to the pins it feeds, and
classes it by those pins. A cell is a scan cell when it feeds only scan
inputs, functional when it feeds only flop D pins, macro pins, output
ports or clock gate enables, mixed when it feeds both, and other when it
feeds a logic gate or a flop's scan enable or reset. Timing is at FF with the FF extraction, the
scan paths in the shift mode and the others in the functional mode.

===========  =========  =========
Class        Bank       Top
===========  =========  =========
Scan         1,494      152
Functional   987        1,091
Mixed        0          3
Other        9          424
Total        2,490      1,670
===========  =========  =========

The bank's functional hold cells serve two kinds of path. Input ports
feed 238 flop D pins through them, and the append buffer's last entry
feeds 126 write data pins of the queue macros. The top's other cells sit mostly behind input buffers on
input port paths that fan out into logic (292 pins of AO32 gates in the
declaration input), and 11 feed scan enable pins.

The clock arrival difference of each path, the capturing register's
clock minus the launching register's as the timer uses them on the hold
path, is given below in bins of 5 ps. Paths that start at an input port
(238 in the bank and 142 at the top, functional) or end at an output port
(438 at the top) have no launching or capturing register and are left
out.

==================  ============  ================  ============  ================
Difference (ps)     Bank, scan    Bank, functional  Top, scan     Top, functional
==================  ============  ================  ============  ================
+10 to +15          0             27                0             0
+15 to +20          100           37                0             2
+20 to +25          634           9                 0             30
+25 to +30          605           53                0             0
+30 to +35          137           0                 0             0
+35 to +40          1             0                 0             38
+40 to +45          0             0                 42            5
+45 to +50          0             0                 94            0
+50 to +60          0             0                 4             0
+155 to +180        0             0                 2             5
Paths               1,477         126               142           80
==================  ============  ================  ============  ================

Every scan path that holds a hold cell, 1,477 in the bank and 142 at the
top, links two flops on different clock nets (another leaf buffer or
another clock gate's output), and on every one the capturing flop is
clocked later than the launching one, by 15 to 40 ps in the bank and 40
to 60 ps at the top, apart from two top paths given below. A count from the routed
netlist of all the bank's scan links gives 1,097 links within one clock
net, none of which needed a hold cell, and 3,362 across clock nets, of
which 1,477 did. At the top, 16 functional paths with hold cells stay
within one clock net and 64 do not. The five functional paths at +155 to
+171 ps start at a bank's ``dequeue_queue`` output, where the launch is
taken at the bank's clock pin rather than at its register, so their
figure overstates the skew. Those five have 57 to 69 ps of hold slack.
The two scan paths of the top at +161 and +177 ps start at a bank's
``scan_out`` pin and have the same fault, with 53 and 58 ps of slack.

The worst ten hold paths of the bank, as the timer reports them at FF in
the functional mode, are these (the shift mode gives the same list)::

  g_head[3].u_head.word_q[57]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.05  158.53    7.48 (MET)
  u_body.read_queue_q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  153.64  162.41    8.77 (MET)
  g_head[7].u_head.word_q[56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.22  160.38    9.16 (MET)
  g_head[7].u_head.word_q[57]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.84  161.06    9.22 (MET)
  g_head[7].u_head.word_q[59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.73  161.04    9.31 (MET)
  g_head[16].u_head.word_q[41]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  153.76  163.19    9.43 (MET)
  g_head[5].u_head.dynamic_q[1][2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  155.60  165.05    9.45 (MET)
  g_head[7].u_head.word_q[61]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.96  161.57    9.61 (MET)
  g_head[5].u_head.dynamic_q[3][4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  156.12  165.76    9.64 (MET)
  g_head[7].u_head.word_q[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  151.21  160.88    9.67 (MET)

The worst path does run from one head's word register to another head's
scan input, from ``g_head[15].u_head.word_q[57]`` to the SI pin of
``g_head[3].u_head.word_q[57]``. It has no hold cell. QN drives SI
directly, and the capturing flop's clock arrives 26.5 ps after the
launching flop's (146.3 against 119.9 ps). Its slack of 7.48 ps is 0.05 ps
above sign-off's 7.43 ps. The worst paths through hold cells have 11.5 ps
(scan) and 22.3 ps (functional) in the bank.

4 What draws the power and what the cells are for
==================================================

Most of the power is the SRAM macros. The sixteen queue macros draw their
clock pin power on every cycle although the workload never enables them,
and sign-off adds the specification's estimate on top of their Liberty
power, so the same macro is counted once by its view and once by the
estimate. The PLL is counted twice in the same way with identical
figures. The logic of both levels is about a fifth of the total. In the
banks the head registers are gated and cost little, and the clock tree
is the largest logic item. At the top no register is gated, and the
registers of the declaration stage are the largest logic item.

Of the cells, about 79% come from synthesis. Hold repair is the largest
added class, with 21,590 cells over all levels, more than the 18,378 by
which the total exceeds 200,000. In each bank 60% of the hold cells serve
scan paths between flops on different clock nets, where the chain order
crosses from one head's clock gate to another's, and most of the rest
serve input ports and the queue macros' write data. At the top two thirds
of the hold cells came from the shift mode's repair on the routed database,
and 137 were padding where no hold path failed. Only 152 of the top's
hold cells feed scan inputs, so most of the shift repair's cells sit on
port and logic paths, which that mode times against ``clk_test``. Timing repair, mostly
inverter pairs and buffers from timing-driven placement, is the second
class with 17,085 cells.

5 How the figures were made
===========================

Every figure comes from the frozen 1.0 build. Power comes from the
bank_11 sign-off run (``build/ref10/signoff_bank``) and the top_10
sign-off runs (``build/ref10/signoff_top`` and the final layout's power
run), cells and hold from the databases of bank_11 and top_10, where ROUTER
is the router of ``LAYPNR`` in ``tools/tools.mk``::

  python3 scripts/power_breakdown.py build/ref10/signoff_bank signoff/sched_bank.limits.toml
  python3 scripts/power_breakdown.py SIGNOFF_TOP signoff/kinsale_tsu.limits.toml signoff/kinsale_tsu.toml
  ODB=.../6_final.odb ROUTER -exit scripts/cell_origins.tcl
  ODB=... LIBS="FF Liberty" SDC=constraints/LEVEL.sdc SPEF=.../FF.spef MODE=func|shift \
    ROUTER -threads 1 -exit scripts/hold_paths.tcl

The bank was timed with the sign-off run's own copies of the FF sequential
libraries and its FF extraction. The top was timed with the FF extraction
of the final layout's sign-off run, because the kept run's extraction
belongs to the layout before the last repair. Both scripts exit with 1 on
a missing input, and ``hold_paths.tcl`` was seen to do so on a missing
extraction file.

6 Not measured
==============

Power was not measured at SS or FF, nor on another workload, and glitch
power is left out. The queue macro's power has no measured basis beyond
its typical Liberty view and the specification's estimate. The top's
kept sign-off folder was not rerun, so its power check still shows the
error above. The registers clocked by each clock gate were counted
through clock buffers only. The hold classes of the other cells were not
traced beyond the first logic gate, and no layout was changed to test how
many hold or timing repair cells a different scan order or repair margin
would save.
