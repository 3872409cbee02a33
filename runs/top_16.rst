..
   ==========================================================================
   top_16.rst                 The top of release 1.2, rebuilt with a scan fix
   ==========================================================================

====================================================
top_16: the top rebuilt, scan chains end in clk_core
====================================================

1 Cause
=======

The release run of commit 2317516 on this machine rebuilt a top that
differs from run top_15's: synthesis gave 23,525 cells against 23,609,
with the same tool versions, the same committed files and the bank routed
bit for bit as in bank_14. The cause was not found. Its whole sign-off
failed two checks: the record (wire length 312,370 um against 305,288) and
crossings::

  fail unlisted/func: 1 crossings with no [[crossing]] entry:
       u_reg_port.wdata_q[10] (clk_ref) to scan_out[0] (clk_core)

The scan stitch after placement puts the ``clk_ref`` flops at the head of
chain 0, so that scan_out[0] comes from a core flop, but the reorder by
clock leaf after the tree moved them, and a ``clk_ref`` flop came last.
The reorder now groups a run's flops by the root of their clock, in the
order in which the chain first meets them, and orders each group by leaf
as before (commit 3753200). The bank has one root and routed bit for bit
as before; every top chain now ends on a ``clk_core`` flop.

2 Results
=========

top_16's whole sign-off run (``--record``, on commit 3753200) passed every
check but levels, whose bank report came from another build of the same
bank layout; the release run of c269910 then passed every check at both
levels (``release_12.rst``), with the same routed DEF.

==================================  ============  ============
Figure                              top_15        top_16
==================================  ============  ============
Placed cells, spares aside          28,895        28,311
Spare cells                         2,064         2,064
Setup at SS, sign-off               +21.0 ps      +27.2 ps
Hold at FF, sign-off                +11.7 ps      +12.1 ps
Flat setup at SS, ``func``          +15.1 ps      +34.5 ps
Flat hold at FF                     +11.9 ps      +12.5 ps
Clock insertion, SS                 477.2 ps      477.9 ps
Skew across partitions              49.3 ps       39.6 ps
Power at TT, workload               62.7 mW       63.2 mW
Power at TT, ``test=chains``        63.2 mW       63.6 mW
Static drop VDD / VSS, workload     1.14 / 1.21%  1.06 / 1.16%
Static drop VDD / VSS, chains       1.10 / 1.25%  1.08 / 1.19%
Furthest cell from a spare          18.8 um       19.0 um
Free M2 / M3 round a group, least   0.58 / 0.62   0.59 / 0.60
Endpoints under 49 / 25 ps, flat    37 / 3        50 / 0
==================================  ============  ============

The last three rows of top_16 were measured on the base of release 1.3,
which equals top_16, rebuilt on this machine from the sources of c269910:
``scripts/spare_cells.tcl`` and ``scripts/spare_room.py`` as ``make
check-targets`` runs them, and a count of the endpoints of the flat block
at SS in the functional mode by their setup slack, one path to each
(integration notes, section 12.2).

Spare cells (``scripts/spare_cells.tcl``, ``make check-targets``)::

  129 groups, 2064 cells, 282.1 um2, 28311 other standard cells
  SPARES PASS: every standard cell within 22 um of a spare of each kind
  ROOM PASS: every group has at least 0.30 of M2 and M3 free

3 Not checked
=============

The cause of the different synthesis on this machine is not known, so a
rebuild elsewhere may again differ from these records.
