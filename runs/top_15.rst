..
   ==========================================================================
   top_15.rst                 Spare cells at the top, the top of release 1.2
   ==========================================================================

==============================
top_15: spare cells at the top
==============================

1 Cause
=======

Release 1.2 puts spare cells into the top's base layers as into the bank's
(integration notes, section 12), and the block's die grows with the bank's
width to 288.576 x 444.96 um (datasheet 9.3). The top keeps its floorplan,
which every script derives from the banks' outline: the spine stays
70.848 um wide, from x = 108.864 to 179.712 um, and the PLL moves to
x = 129.168 um with bus channels of 14.304 and 14.544 um beside its halo.

2 Runs
======

top_15t was a trial on the placed database of top_14, with the banks of
release 1.1, that added the spares alone from the clock tree step on. The
flow's own repair on the routed database ended at +22.5 ps setup at SS and
+13.6 ps hold at FF, and every spare kept its ties. It showed that the
spares leave the tree and the repairs as they were, and was not signed off.

top_15a was built from synthesis on the wider die with the banks of
bank_14a. Sign-off's timing check failed::

  fail setup/func/SS: -0.005302 ns (at least 0), disp7_ready to u_bank7/disp_ready;
       2 of 11167 endpoints miss, by 0.01003 ns in all

The path runs from the port's input delay, counted from the block's mean
register arrival, through the top's port buffer into the bank's timing view.
Against top_15t it lost 29 ps at the reference, where the routed split
branch of the trunk came out 13.6 ps slower and the top's registers arrived
19 to 31 ps after the banks' (flat clock report), and 39.7 ps in the bank's
setup view at ``disp_ready``, whose own repair had kept only 43.6 ps of its
budget (``bank_14.rst``). The bank now holds ``disp_ready`` 60 ps inside its
share in synthesis and layout, and top_15 was built on that bank (bank_14).

3 Results
=========

top_15 is the top of release 1.2. Its whole sign-off run passed every check
but two: levels, since the bank's run of the same layouts still held the
record of release 1.1, and its own record, for the same reason (cell area
4,296.2 um2 against 3,995.3). Both runs were repeated with ``--record``, and
the release run passed them (``release_12.rst``).

==================================  ============  ============
Figure                              top_14        top_15
==================================  ============  ============
Die                                 285.12 x      288.576 x
                                    444.96 um     444.96 um
Placed cells, spares aside          28,626        28,895
Spare cells                         --            2,064
Setup at SS, sign-off               +36.5 ps      +21.0 ps
Hold at FF, sign-off                +12.1 ps      +11.7 ps
Flat setup at SS, ``func``          +30.4 ps      +15.1 ps
Flat hold at FF                     +12.3 ps      +11.9 ps
Clock insertion, SS                 460.5 ps      477.2 ps
Skew across partitions              36.3 ps       49.3 ps
Power at TT, workload               62.8 mW       62.7 mW
==================================  ============  ============

The worst top path now runs inside the declaration stage, from
``u_rename.data_event`` to ``rename_capacity`` (+21.0 ps), followed by
``disp2_ready`` and ``disp3_ready`` into their banks (+28.3 and +29.0 ps).
Spare cells, by ``scripts/spare_cells.tcl`` on the final database::

  129 groups, 2064 cells, 282.1 um2, 28895 other standard cells
  SPARES PASS: every standard cell within 22 um of a spare of each kind

The furthest cell from a spare of any kind lies 18.8 um away. Group
spare_g000 stands at the mean place of the ``clk_ref`` registers, at
(144.0, 14.3) um. Around every group at least 58% of the M2 tracks and 62%
of the M3 tracks are free (``scripts/spare_room.py``).

4 Not checked
=============

The skew across partitions rose from 36.3 to 49.3 ps, within its 100 ps,
and the top's tree still balances its registers against the banks on the
placement's wire estimates. The split branch's slower routed wire was read
from the timing reports and was not traced to its cause in the router.
