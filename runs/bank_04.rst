..
   ==========================================================================
   bank_04.rst                Bank at 24 queues, first GDS and sign-off
   ==========================================================================

==============================================
bank_04: 24 queues, first GDS and sign-off run
==============================================

1 Change
========

``QUEUES`` went from 32 to 24. Synthesis keeps equal registers by name,
among them the copies of the broadcast input register (``bcast_tag_q``),
of which there are three at 24 queues. It gave 18,732 cells,
4,571 of them flops, 56 clock gates and the two queue macros, 4,217.7 um2
in all. The core was sized again at 52% of cells, taps and macros, which
gave 93.312 x 95.04 um (``flow/sched_bank/config.mk``). The floorplan
stage reported the same figure after the swap and the taps::

  [INFO FLW-0913] Scan swap: 4571 flops swapped, 0 kept.
  Design area 4630 um^2 52% utilization.

2 Flow
======

The run is the first to go past placement. The scan chains were stitched
by location after the first global placement, and the second placement
buffered ``scan_en`` into a tree::

  [INFO FLW-0916] Scan chain 0: 1142 flops from scan_in[0] to scan_out[0], output true.
  [INFO FLW-0916] Scan chain 1: 1143 flops from scan_in[1] to scan_out[1], output inverted.

The clock tree was built with BUFx12f cells in LVT under a BUFx16f root,
with clock wires estimated on M5 and a skew bound of 20 ps. The queue
macros were taken off the clock net for the build and joined the nearest
ungated leaf afterwards::

  [INFO CTS-0901]  Latency 256.0 - 270.1 ps, skew 14.0 ps, largest slew at a register 42.6 ps, wire 16503 um
  [INFO FLW-0922] Clock pin u_body.u_descriptor_sram.u_macro/clk joins leaf clknet_leaf_35_clk_core, 35.4 um from its driver.

The leaf lay 35 um from the macro, which clocked the macro 40 ps after the
registers. Global routing left three gcell edges one track over the
adjusted capacity (two on M6, one on M4 at the pin edge of the south
macro), all with free tracks, and detailed routing ended clean.

3 Results
=========

The figures of the run are given below. Slack is that of the sign-off
run, on extracted wires.

==============================  ==============
Figure                          bank_04
==============================  ==============
Setup, SS                       +45.0 ps
Hold, FF                        +9.6 ps
Mean clock arrival, SS          244 ps
Skew                            20.6 ps
Clock slew, TT                  43.6 ps
Port skew                       12.6 ps
Hold buffers                    2,715
Placed cells                    23,587
Utilization                     57.9%
Router violations               0
==============================  ==============

4 Sign-off
==========

The whole sign-off run gave ``SIGNOFF FAIL`` with 23 checks passed. The
failures were these::

  FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from seed2: %Error: reg_port.sv:261: Assertion failed in kinsale_tsu_tb.dut.u_reg_port.enable_needs_lock
  ERROR ir           the workload's power is not known (period/clk_core: the workload test=workload runs clk_core at 0.1 ns ...)
  FAIL  mutants      fail all: 53.333 % (at least 85), 16 of 30 caught
  ERROR record       runs/signoff.csv has no row for sched_bank

The bank is tested through the top's testbench, which takes
``+period_ns`` as the period of ``clk_ref``. Sign-off passes the bank's own
clock period (1 ns), so ``clk_core`` ran at 0.1 ns and the power check
refused the workload. Every run of the bank now gives ``+period_ns=10``
first, which the testbench reads ahead of the one that sign-off appends.
The assertion of the register port fires on the first edge from one of
the random start states, outside the bank. The mutants survive the top's
testbench. Both stay open (``signoff/pending``).

5 Not checked
=============

The drop was not judged in this run. Paths through the queue macro rest on
its typical-only view, derated by 10%, and are estimates.
