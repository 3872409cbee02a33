..
   ==========================================================================
   bank_01.rst                First placement of the bank
   ==========================================================================

=======================================
bank_01: first placement of the bank
=======================================

1 Purpose
=========

The run takes the first synthesis of the bank RTL through floorplan, scan
swap and placement at SS, to size the core and to read the worst paths and
the picture before the clock tree.

2 Synthesis and core size
=========================

Synthesis at SS with all three Vt gave 23,770 cells, 5,821 of them flops,
72 clock gates and the two queue macros, 5,007 um2 in all (3,631 um2 of
cells). Its estimate met 1,000 ps with 11 ps to spare. The core was sized
from these figures at 52% of cells, taps and macros (``flow/sched_bank/
config.mk``), which gave 101.952 x 103.68 um. The floorplan stage reported
the same figure after the swap and the taps::

  [INFO FLW-0913] Scan swap: 5821 flops swapped, 0 kept.
  [INFO TAP-0004] Inserted 1420 endcaps.
  [INFO TAP-0005] Inserted 448 tapcells.
  Design area 5515 um^2 52% utilization.

3 Placement
===========

Port buffering and the timing-driven placement added 210 um2, so the placed
bank stands at 54.2%. Placement met the clock at SS with ideal clocks::

  [INFO RSZ-0027] Inserted 186 BUFx3_ASAP7_75t_SL input buffers.
  [INFO RSZ-0028] Inserted 89 BUFx3_ASAP7_75t_SL output buffers.
  Design area 5725 um^2 54% utilization.
  worst slack max 83.26

The worst endpoints all start at ``disp_ready`` (450 ps outside) and end at
the valid flags of the append buffer (``u_body.u_buffer.valid_q[0..3]``),
through 13 cells, mostly SLVT, in 395 ps after the port. Wires take 3% of
it, so the path is logic. Hold at the input registers, the only hold check
with ideal clocks, has 15 ps.

The picture shows the head array filling the west of the core, the input
registers and append buffer in the east column, and the gap between the
macros carrying cells from east to west. The halos are empty and the pins
sit on the east and west edges only.

4 Supply estimate
=================

The grid was then analysed at SS, at an activity of 0.2 for every net, with
the supply taken at the M6 pins. The bank drew 18.2 mW, 5.7 mW of it in the
macros. The worst drop was 4.1 mV on VDD and 5.0 mV on VSS, 0.66% and 0.79%
of 0.63 V, against a share of 0.5%. The average drop was 0.4 mV. The worst
pins were all clock gates, which drive their whole gated clock net before
the tree is built, and the drop sat in the M1 and M2 rails between via
stacks 5.4 um apart. This led to bank_02.

5 Not checked
=============

No clock tree, routing, DRC or extraction was run, so hold and the drop are
estimates on ideal clocks. The figures rest on the kit's typical-only view
of the queue macro, derated by 10%.
