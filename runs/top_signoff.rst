..
   ==========================================================================
   top_signoff.rst            Sign-off of the routed top level
   ==========================================================================

=========================================
Sign-off of the routed top level (top_04)
=========================================

1 Verdict
=========

The whole run of the top level (``make top-signoff``, 8 jobs) read the routed
top of top_04 with the bank's routed views of bank_07. It ended in FAIL, so
the top level is not signed off. The checks below passed.

.. code-block:: text

   PASS lock, design, size, equiv, rtl, structure, placement, macros, grid,
        routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
        electrical, sdc, constrained, exceptions, goals

The checks below did not pass. Each stands in ``signoff/pending`` or is
described there.

.. code-block:: text

   FAIL  bench     run/test=chains: task 988 dispatched by bank 1, placement
                   rule gives bank 7 (a testbench under change at the time)
   ERROR coverage  run test=chains does not pass
   OPEN  mutants   all: 66.667 % (at least 85), 20 of 30 caught
                   control: 95 % (at least 70), 19 of 20 caught
   OPEN  gatesim   a_arrive_queue (sched_bank.sv:308) fires in u_bank1 at the
                   first clk_core edge, from random starts
   OPEN  crossings reset/rst_n: rst_n reaches u_bank0.core_reset ... through
                   the test-mode reset select
   FAIL  levels    build/signoff_bank/report.json says OPEN, but changed
                   since: rtl/reset_sync.sv, rtl/clock_reset.sv,
                   rtl/decl_assembly.sv

The bench failure came from a testbench version that was being extended at
the time of the run. The landed testbench passes every run in the
continuous integration of the same RTL.

2 Figures
=========

The main figures of the run are given below.

==================================  ===================
Figure                              Value
==================================  ===================
Setup slack, worst mode and corner  +21.9 ps
Hold slack, worst mode and corner   +11.6 ps
Clock skew at the top's registers   19.9 ps
Clock slew at TT                    30.4 ps
Port registers from the mean        14.0 ps
Static drop (top's share)           1.24%
Power at the workload               106.9 mW
Die                                 281.664 x 427.68 um
Placed cells of the top             38,366
Router and DRC violations           0, 0
==================================  ===================

3 Own checks
============

The project's own checks (``make check-targets``) ran on the same database
and the bank's views. Each was first seen to fail on its bad input in
``tests/cases/``.

.. code-block:: text

   FLAT func SS setup: worst slack 18.2 ps, TNS 0.0 ps (at least 0): PASS
   FLAT func FF hold: worst slack 5.6 ps, TNS 0.0 ps (at least 0): PASS
   FLAT shift SS setup: worst slack 804.1 ps, TNS 0.0 ps (at least 0): PASS
   FLAT shift FF hold: worst slack 5.6 ps, TNS 0.0 ps (at least 0): PASS
   CLOCK insertion: 452.9 ps (at most 590): PASS
   CLOCK skew across partitions: 38.1 ps, top late, u_bank7 early (at most 100): PASS
   CLOCK forwarded clock: 431.5 ps at clk_core_out, registers' mean 401.9 ps (within 30): PASS
   TARGET channel_width: 8.64 um (at most 10): PASS
   TARGET pll_halo: 0 cells, 0 other nets (none): PASS
   TARGET ir_drop_VDD: 1.495 % (at most 2.5): PASS
   TARGET ir_drop_VSS: 1.371 % (at most 2.5): PASS
   TARGET ir_drop_VDDPLL: 0.080 % (at most 2.0): PASS
   TARGET ir_drop_VSSPLL: 0.637 % (at most 2.0): PASS
   TARGET slvt_share: 3.8 % of 226801 cells (at most 35): PASS
   TARGET bank_utilization: 56.8 % (at most 52): FAIL

4 Not run
=========

A whole run after the reset select was rebuilt from kit cells, and a whole
run of the bank on the current RTL, were not made. The scan shift
simulation through the top's chains was not run; the bank's own flush
(``make bank-scan-sim``) passes.
