..
   ==========================================================================
   top_01.rst                 First routed top and its sign-off run
   ==========================================================================

==========================================
First routed top and its sign-off (top_01)
==========================================

1 Run
=====

top_01 took the top from synthesis to GDS on the views of the routed bank
at 24 queues (96.768 x 99.36 um), in place of the stand-in that the
placement had been developed on. The floorplan was rebuilt for the smaller
bank: the die shrank from 298.944 x 462.24 um to 281.664 x 427.68 um, with
the spine (70.848 um), the side strips (6.912 um) and the plain channels
(8.64 um) unchanged. The stages added in this run are the top's scan chains,
the clock trunk with its balance against the banks, routing to M7, a repair
on extracted wires and the GDS merge with the eight bank instances.

Each stage took about a minute on 8 threads: placement 1:11, clock tree
0:42, routing 0:29, repair 0:25, final report and GDS 0:57.

2 Results
=========

The flow's own figures, at SS for setup and FF for hold, are given below.

=====================  ============  ===========  ========  =====
Stage                  Setup (ps)    Hold (ps)    Overflow  DRC
=====================  ============  ===========  ========  =====
Placement, ideal       -199.0        --           --        --
Clock tree             +28.1         +10.0        --        --
Routed, extracted      +63.2         +9.8         0         0
After the repair       +63.2         +12.3        0         0
=====================  ============  ===========  ========  =====

The placement's worst paths were those of scan_en to the upper banks
(-199 ps), which switches only in shift; the worst functional path was
-1.9 ps (append word A1 to bank 6). The trunk put the bank clock pins at
about 205 ps and the bank registers at 404.8 ps at SS, and five and one
delay buffers brought the top's two leaf trees to 407.8 and 399.0 ps.

The whole sign-off run (57 minutes) ended in ``SIGNOFF FAIL``. The
failures that were the layout's or the configuration's are these:

.. code-block:: text

   fail setup/func/SS: -0.15623 ns (at least 0), scan_in[6] to u_bank6/scan_in[0]
   fail hold/shift/FF: -0.17249 ns (at least 0), u_reg_port.enable_q$_DFFE_PP_/QN
        to u_clock_reset.u_enable_sync.stage1$_DFF_PN0_/D; 43 of 11167 endpoints miss
   fail output_hold/shift/FF: -0.11066 ns (at least 0), u_reg_port.rdata_q[25]$_DFF_P_/QN
        to reg_rdata[25]; 34 of 698 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: prov3_valid
   fail unlisted/func: u_reg_port.address_q[14] (clk_ref) to scan_out[0] (clk_core)
   fail macros: 32 of 1831 macro inputs differ from the synthesised netlist:
        u_bank7/scan_in[0], ...
   fail unread_input: 12 unread inputs not listed: decl_data[156], ...
   fail static/u_reg_port.divider_q*: matches no crossing

Routing, LVS, DRC (250 windows), the power grid, clocks, sdc, constrained,
exceptions, macros and ir passed, with a drop of 0.95% on VDD at the top.

3 Causes and fixes
==================

The scan_in miss came from the constraints of the layout flow, which gave
scan_en and scan_in ten clk_core cycles for setup. The sign-off's func mode
still times scan_in against one cycle, into the first flop of each bank's
chain, so the flow had left the 330 um to banks 6 and 7 slow. The
multicycle now covers scan_en alone, which func holds at 0.

The shift misses are crossings between the two clock domains. In shift
clk_test reaches the reference root through the clk_test port's own short
tree, at about 100 ps at FF, and the core registers through the core mux
and the trunk, at about 300 ps. The flow times only the functional clocks,
in which the domains are asynchronous, so nothing balanced or repaired
them. The clock tree step now delays the clk_test input of the reference
mux until both roots have one latency in shift, and the repair on the
routed database runs once in the shift constraints before the functional
one (``top_02.rst``).

Timing repair had taken the buffer of prov3_valid out and hung an AND3 on
the port. The input buffers are now put back after the repair at the clock
tree step and kept from later repairs.

The chain through the reference domain ended at scan_out[0], which func
times against clk_core. The reference flops now follow bank 0 directly,
ahead of the band's core flops, so both crossings run into scan inputs.

The RTL ties the banks' scan inputs low, and the layout stitches them, so
``[[inserted]]`` now names them. The reserved declaration bits and the
register data bits above 23 are unread by design and are listed under
``[[allow]]``. PLL_DIV reaches only the PLL's pins, so its crossing entry
was removed.

4 Not fixed here
================

The failures below belong to the RTL or the testbench and stand in
``signoff/pending``: mutants (the workload fails on the RTL without
delays), gatesim (a_arrive_queue in the bank fires at the first clock edge
from a random start) and the reset crossing (rst_n reaches core_reset
through the consensus term of the synthesized test-mode select). The
levels check failed because no whole run of the bank had judged that GDS
yet.
