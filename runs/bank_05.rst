..
   ==========================================================================
   bank_05.rst                Queue macro clocks and macro placement
   ==========================================================================

=================================================
bank_05: queue macro clocks and macro placement
=================================================

1 Cause
=======

In bank_04 each queue macro joined the ungated leaf of the register tree
nearest to its clock pin. Most registers beside the macros are head
registers behind clock gates, so that leaf can lie far off. In the next
placement it lay 79 um from the wait macro, which was then clocked 109 ps
after the registers, and hold repair took 2,732 buffers::

  [INFO FLW-0922] Clock pin u_body.u_wait_sram.u_macro/clk joins leaf clknet_leaf_22_clk_core, 79.3 um from its driver.
         332.94 network latency u_body.u_wait_sram.u_macro/clk

The same run had lost the designed macro placement. An edit of the halo
settings had dropped ``MACRO_PLACEMENT_TCL``, and the flow's own macro
placer put both macros on the west edge, mirrored, 0.144 um off the core
edges. The floorplan check found it on the final DEF::

  fail: u_body.u_wait_sram.u_macro stands in MY, not R0
  fail: u_body.u_wait_sram.u_macro is flush with neither the north nor the south core edge

The flow runs its macro placer after ``MACRO_PLACEMENT_TCL`` in any case,
and in bank_04 it merely happened to leave the bank's placement alone.

2 Fix
=====

Each macro clock pin now gets a buffer of its own (BUFx12f, as the tree),
4 um west of the macro beside its pin. The eight ungated nets of the tree
nearest to the pin are tried in turn, each try taken out again, and the
one that brings the clock closest to the registers' mean arrival at SS is
kept (``flow/sched_bank/cts_post.tcl``).

The macro placement moved to ``POST_MACRO_PLACE_TCL``, so it is the last
word of its step. It removes the soft blockages that the flow's placer
leaves around its own choice, since the rows cut by the halos already
keep cells off the macros.

3 Results
=========

The table compares the clock of the macros before and after the fix, on
the same placement at SS. The tree report of the first run named the
latest pin alone, so the descriptor macro's figure is missing there.

==============================  ============  ============
Figure                          Nearest leaf  Own buffer
==============================  ============  ============
Wait macro clock                332.9 ps      224.5 ps
Descriptor macro clock          --            224.8 ps
Registers, mean                 223.8 ps      223.8 ps
Hold buffers at the tree        2,732         1,698
Setup after the tree            +3.1 ps       +41.9 ps
==============================  ============  ============

With the designed placement restored (bank_06), the buffers brought the
macros to 222.7 ps and 244.7 ps against a mean of 235.0 ps.
