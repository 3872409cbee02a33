..
   ==========================================================================
   handoff_q32.rst            Both configurations' hand-offs in one library
   ==========================================================================

===================================================
handoff_q32: both configurations in one library
===================================================

1 Hand-offs
===========

Both configurations elaborate the modules ``sched_bank`` and
``kinsale_tsu``. ``make handoff`` writes the released configuration (q24)
into ``build/handoff`` under those names, and ``make CONFIG=q32 handoff``
writes the derivative into ``build/handoff_q32`` with its two macros
renamed ``sched_bank_q32`` and ``kinsale_tsu_q32``. The renaming
(``scripts/handoff_rename.py``) changes a name only where it stands whole
in the place that the format gives to a cell, module, macro, library or
design name, and it stops when a name that it must rename is missing or
the new name is present already. The PLL and SRAM views are copied as they
stand. The names renamed in the derivative's views are counted below,
from the script's own report of the run.

==========  ================================================  ======================  ===========
View        Names renamed                                     Top                     Bank
==========  ================================================  ======================  ===========
GDS         structure names and the references to them        2 structures, 8 refs    1 structure
LEF         ``MACRO``, ``FOREIGN`` and the macro's ``END``    3                       3
Liberty     library and cell, in each corner                  2                       2
Netlist     module, and the bank in its 8 instances           9                       1
SPEF        ``*DESIGN``, and the bank as driver (``*D``)      2,273                   1
Spare list  heading                                           1                       1
==========  ================================================  ======================  ===========

Every renamed view was compared with the same view written unrenamed, the
text files line by line and the GDS files record by record, and no other
change was found. The SDC files are copied, and each mode's file reads its
level's SDC by the renamed name. The released hand-off was compared with
one written from the same products by the Makefile of commit 2dc99cb, in a
clean export of that commit. All 38 files were equal, and NOTES differed as
intended, with the reason for the 9.09 ns reference period.

2 Check
=======

``make handoff-library-check`` reads every LEF (with the kit's technology
LEF) and every Liberty file of both hand-offs into one OpenROAD session,
and both top GDS files into one KLayout layout. A name that both define
must have the same content in both: size, pins and their shapes and
obstructions for a LEF macro, area, pins and the number of timing arcs for
a Liberty cell, and shapes and instances for a GDS cell. The target first
runs its two bad inputs, each of which must fail. The run of 2026-12-23
at 07:20 UTC, on commit 07ed610 with the hand-off files of this change,
gave the results below.

======================================  =========================  =====================  ======
Input                                   Library                    Layout                 Result
======================================  =========================  =====================  ======
``tests/cases/lef_without_bank_macro``  --                         --                     FAIL
released and derivative unrenamed       4 clashes                  2 clashes              FAIL
released and derivative                 6 masters, no clash        297 shared, all equal  PASS
======================================  =========================  =====================  ======

The bad abstract holds ``sched_bank`` only inside the macro name
``sched_bank_ss`` and as a pin::

  RENAME FAIL: tests/cases/lef_without_bank_macro.lef: no lef name sched_bank to rename

The derivative's hand-off written without its renaming
(``build/handoff_q32_unrenamed``) clashed in every view that was read::

  clash: LEF macro kinsale_tsu differs between handoff and handoff_q32_unrenamed
  clash: LEF macro sched_bank differs between handoff and handoff_q32_unrenamed
  clash: Liberty cell kinsale_tsu differs between handoff and handoff_q32_unrenamed
  clash: Liberty cell sched_bank differs between handoff and handoff_q32_unrenamed
  top cells: kinsale_tsu kinsale_tsu$1
  LAYOUT FAIL: 2 cells defined more than once with different content: kinsale_tsu sched_bank
  HANDOFF LIBRARY FAIL: build/handoff build/handoff_q32_unrenamed

Both hand-offs as written passed::

  LEF masters of handoff_q32:   cluster_pll kinsale_tsu_q32 sched_bank_q32 sram_1r1w_128x64
  LIBRARY PASS: 6 LEF masters, 6 Liberty cell names, shared and equal: cluster_pll, sram_1r1w_128x64
  top cells: kinsale_tsu kinsale_tsu_q32
  cells without layout in every file: cluster_pll fakeram_256x64 sram_1r1w_128x64
  LAYOUT PASS: 644 cells, 297 defined in more than one file and equal, 2 top cells
  HANDOFF LIBRARY PASS: build/handoff build/handoff_q32

The 297 cells are 268 kit cells, 26 vias and the three macros. The macros
are empty structures in both top GDS files, since their layouts are not
merged, so only their LEF and Liberty views (equal byte for byte) were
compared.

3 Findings
==========

The first comparison of the released top GDS with the derivative's, before
the shapes were compared as a set, reported 39 kit cells as different. Each
holds every shape twice in one file and once in the other
(``INVx2_ASAP7_75t_SL``, for example, has 4 shapes on layer 19/0 in the
bank's GDS and 8 in the top's). The top's GDS merge reads the bank's GDS
into the top's layout, and a kit cell that both levels use gets the bank's
copy of its shapes added to its own. The mask is the same, so the check
compares shapes as a set. The merge itself was not changed.

The first bad input was written by a make with ``CONFIG=q32`` started from
the released configuration's make, and it took the released bank's views.
``BANK_VIEWS`` and ``BANK_GDS`` are exported for the layout flow, and the
derivative's make kept an inherited value. Only the top clashed then. The
target starts that make without the two variables, and the top's make file
now takes them from its command line alone, so that ``make signoff-q32``,
which a released make starts, builds on the derivative's bank.

4 Not checked
=============

The derivative's top views of the first run of the check were written
from an earlier database than its final GDS, netlist and DEF, and 274 SPEF
nodes named port buffers that the netlist no longer held. The views were
then written again from top_q32d's final database (``make CONFIG=q32
top-views``), the hand-off again (``make CONFIG=q32 handoff``), and the
check passed again::

  LAYOUT PASS: 644 cells, 297 defined in more than one file and equal, 2 top cells
  HANDOFF LIBRARY PASS: build/handoff build/handoff_q32

The renamed GDS, LEF and netlist were not put through DRC, LVS or sign-off
under their new names.

5 Release 2.2
=============

From release 2.2 the derivative's modules carry their hand-off names from
synthesis on, and the renaming after sign-off is gone. ``make CONFIG=q32
names`` writes copies of ``rtl/sched_bank.sv``, ``rtl/kinsale_tsu.sv`` and
``tb/kinsale_tsu_tb.sv`` into ``build/names_q32`` with the two module names
changed, and synthesis, layout, views and both sign-off configurations
read them. Sign-off therefore judges the netlists, DEF, GDS and views that
are handed off. The hand-off copies each view and checks that it holds its
configuration's names and none of the other's (``scripts/handoff_names.py``).

The top's GDS merge of 2.1 read the bank's GDS over the kit's, so every kit
cell that the bank uses held its shapes twice, and so did nine vias whose
names both levels use. The top is now merged by ``flow/common/gds_merge.py``,
which takes a cell already drawn and requires a later copy to be equal.
``scripts/handoff_layout.py`` compares every kit cell with the kit's GDS,
shape for shape and count for count. The results are listed below.

==========================================  ======================================  ======
Input                                       Result                                  Verdict
==========================================  ======================================  ======
2.1 top GDS, q24                            243 kit cells and 9 vias drawn twice    FAIL
2.1 top GDS, q32                            232 kit cells and 9 vias drawn twice    FAIL
top GDS with ``INVx1_ASAP7_75t_R`` doubled  102 shapes against the kit's 51         FAIL
rebuilt top and bank GDS, q24               257 cells shared and equal              PASS
rebuilt top and bank GDS, q32               246 cells shared and equal              PASS
both hand-offs                              297 cells shared and equal              PASS
==========================================  ======================================  ======

Against 2.1's top GDS, the rebuilt ones hold the same cells, and each cell
is equal but for those drawn twice, which now hold each shape once. Every
stage sum of both configurations but the top's GDS stays as recorded, the
derivative's with its names put back (``stage_checksums.py --names``).
