..
   ==========================================================================
   top_10.rst                 Provide links over the banks, cells by origin
   ==========================================================================

===================================================
Provide links over the banks and cells by origin
===================================================

1 Provide links
===============

The floorplan has each cluster's provide link enter beside its bank and
cross over it on the M6 tracks that the bank leaves to the top. In top_09
the provide pins were spread over the whole height of their bank, and the
router took 125 of the 128 links through the channels between the banks.
Five runs, all on the RTL of commit 01810c4 and the bank of bank_11, led to
the layout of top_10.

=========  ====================================================  ============  ==========
Run        Change                                                Links on M6   Setup, SS
=========  ====================================================  ============  ==========
top_10a    provide pins in the middle third of their bank        3 of 128      +1.5 ps
top_10b    provide input registers fenced beside their bank      --            -229.6 ps
top_10c    repeaters at the spine's edge, crosstalk buffering    3 of 128      --
           off, no hold margin after global routing
top_10d    the crossing net kept from repair                     58 of 128     +15.7 ps
top_10     port buffers put back at their pins, design repair    128 of 128    +14.5 ps
           of the inverted test_mode on the routed database, a
           forwarded clock tap nearer the registers' mean
=========  ====================================================  ============  ==========

Setup is the flow's own figure after the repair on the routed database,
except for top_10b, whose figure is that of placement. The links on M6 of
top_10a, top_10c and top_10d were counted by the first form of the check,
which asked for one M6 wire across the bank and so missed links with a jog
on M7; ``make check-targets`` now counts the M6 wires over the bank,
jogs apart, against nine tenths of its width.

top_10a placed the provide pins between 34.6 and 69.1 um above the bank's
lower edge. The placer still drew each port buffer's loads towards the
arbiter below the PLL, so the links turned down the side strip and crossed
in the channel. top_10b fenced each cluster's provide input registers in
the spine beside its bank. The arbitration path then ran from eight places
along the spine into one select and missed by 229.6 ps at placement
(``u_provide_input1.head_valid`` to ``u_provide_arbiter.bcast_tag[26]``),
so the run was stopped and the fences removed.

top_10c left the registers free and put a repeater at the spine's edge, at
the pin's height, on each link (``flow/kinsale_tsu/provide_repeaters.tcl``).
Design repair, which prices every wire on a low layer at placement, broke
the long crossing net with buffers that can only stand beside the bank, and
placed them at the mouth of a channel::

  input274 (3.2, 145.5) -> rebuffer1252 (3.5, 126.6) -> rebuffer1251 (4.2, 115.3)
    -> load_slew5906 (2.7, 114.8) -> load_slew5907 (114.2, 113.4)

top_10d kept the crossing net from repair, but timing-driven placement had
already moved many port buffers away from their pins. top_10 puts each port
buffer back at its pin before the repeater goes in. Its routed links, from
the port to the first gate (``make check-targets``)::

  M2 475.7 um, M3 4,476.6 um, M4 1,223.0 um, M5 5,426.8 um,
  M6 14,699.3 um, M7 1,823.6 um
  u_bank0 to u_bank7: 16 of 16 provide nets cross it on M6
  TARGET provide_routes: 0 nets off the M6 tracks (none): PASS

The check fails, as it must, with the wires of one link removed
(``tests/cases/provide_route_removed.tcl``), and the pin check, which CI
runs on the placed top, fails with one pin moved beside a channel
(``tests/cases/provide_pin_in_channel.tcl``).

2 Placed cells by origin
========================

``scripts/cell_origins.tcl`` sorts every placed cell (taps, fill and decap
aside) by its name: cells of the synthesized netlist, port buffers and the
provide repeaters, and the cells that design repair, timing repair, hold
repair and the clock tree added. Each cell falls in exactly one class, and
the script fails otherwise.

=================  ========  ========  ========  ========
Origin             bank_10   bank_11   top_09    top_10
=================  ========  ========  ========  ========
Synthesis          18,530    18,473    24,945    25,419
Tie cells          1         2         18        24
Port buffers       283       282       1,012     1,154
Design repair      1         3         5,653     86
Timing repair      1,793     1,748     3,195     3,101
Hold repair        2,581     2,490     1,528     1,670
Clock tree         330       337       192       244
Placed cells       23,519    23,335    36,543    31,698
=================  ========  ========  ========  ========

The top grew by 42% from synthesis in top_09, against 25% in the bank. Of
its 5,653 design repair cells, 5,238 came from one step, the repair after
global routing::

  [INFO RSZ-9972] Found 5712 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 5238 buffers in 4810 nets.

These are the router's own crosstalk cures, which buffer every wire into or
over a hardened block. No constraint and no sign-off limit asks for them:
the constraints set no transition, capacitance or fanout limit, and a run
of the same repair on the clock tree database of top_09 with the cures off
found no slew, capacitance or fanout violation and added one buffer. The
cures are now off for the top, by a setting that the database keeps from
the floorplan on (``tools/router_setup.tcl``).

The repair after global routing also added 558 hold buffers against the
10 ps hold margin, where its own report found no endpoint below +2.5 ps.
With a margin of 0 (top_10c) it still padded the narrow ends, with 920
buffers. It now aims just below zero, and the repair on the routed
database, on extracted wires, holds the full margin. In top_10 the hold
cells come from the clock tree stage (346), global routing (89), the shift
repair on the routed database (1,098, against real misses in shift of up to
27.8 ps at FF) and the functional repair on it (137).

The top now grows by 23% from synthesis, and the block has 218,378 placed
cells (8 x 23,335 + 31,698), against 224,695 in top_09. That is 14% above
the statement of work's estimate of 192,000, with ``QUEUES`` at the bottom
of its range. The datasheet's section on bank size gives these figures.

3 Clock and slew repairs of top_10
==================================

The first whole sign-off run of top_10 failed the slew limit on the clear
and set pins of the run control registers, which hang on the inverted
``test_mode``::

  fail slew/func/SS: 10 pins over; worst u_clock_reset.ports_open_q$_DFF_PP0_/RESETN
  0.467 ns (at most 0.32)

The case analysis makes that net constant, so no repair in the flow saw its
slew. The repair on the routed database now runs design repair once with
``test_mode`` free, which buffered the one net and left the others alone.
The target check then found the forwarded clock 33.0 ps after the
registers' mean (446.8 against 413.8 ps, limit 30 ps): the clock tree stage
had ranked the taps near the port by a fixed 30 ps from tap to port, and
all of them were late. It now measures that delay on the nearest tap and
also searches the spine's upper tree levels; the tap chosen gives 424.3 ps
against a mean of 412.6 ps. Both changes rebuilt the top from its clock
tree stage on, and the figures of this record are those of that build.

At placement the crossing nets are priced on a low layer, so the provide
inputs show up to 372 ps of negative setup slack there; routed on M6 they
meet timing, and the worst routed path at SS runs from ``disp7_ready``.

4 Not checked
=============

The hold need of each buffer was not traced one by one. The figures of
top_10b are those of placement alone, and top_10a to top_10d were not
signed off.
