..
   ==========================================================================
   release_24.rst             Release run of release 2.4
   ==========================================================================

==================================
release_24: the release run of 2.4
==================================

1 Runs
======

A fresh clone of commit 3a61f32 stood beside the locked files with nothing
built, and the released configuration's whole run was started from it in
an empty environment (``env -i HOME=... PATH=... TMPDIR=/tmp``) on
2026-12-24 at 16:21 UTC: ``make signoff SIGNOFF_FLAGS=--release``, in
``build/signoff_all``. Later commits of the release change records,
documents and CI alone.

2 Results
=========

Every step passed::

  bank-signoff         pass     20 min
  top-gds              pass     3 min
  top-signoff          pass     40 min
  check-targets        pass     4 min
  (scan, bench, lock-gated reset, mutant proofs, views, hand-off and
  checksums all pass)
  make signoff: 18 of 18 steps passed

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna, faults
  CHECKSUMS PASS: 15 stages as in runs/base_24_top.checksums

The top's figures, which equal those recorded in ``runs/signoff.csv``::

  figures: synth_cells=24550 cell_area_um2=4374 wire_length_um=3.2186e+05 power_mw=65.117 period_ns=10 setup_slack_ns=0.019648 hold_slack_ns=0.007533

The project's checks of the final layout (check-targets), with the two
targets that this release adds at the end::

  FLAT func SS setup: worst slack 17.6 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 1.7 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 469.6 ps at u_decl_stage.u_event_file.u_declared.u_macro/r0_clk (at most 590): PASS
  CLOCK skew across partitions: 45.6 ps, top late, u_bank5 early (at most 100): PASS
  TARGET slvt_share: 7.0 % of 205243 cells (at most 35): PASS
  TARGET ir_drop_VDD: 1.367 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.516 % (at most 2.5): PASS
  TARGET placed_cells: 199,579 (8 x 21,328 + 28,955), spare cells aside (at most 200,000): PASS
  TARGET lock_catch: shortest loss caught at SS 156.1 ps = 1.05 x (33.11 - 23.61 + 67.34 + 37.95 + 33.9) (at most 200): PASS

Each check was first seen to fail on its bad input, the two new ones
among them::

  bad input: TARGET lock_catch: shortest loss caught at SS 341.6 ps = 1.05 x (33.11 - 23.61 + 67.34 + 214.60 + 33.9) (at most 200): FAIL
  bad input: TARGET placed_cells: 200,579 (8 x 21,328 + 29,955), spare cells aside (at most 200,000): FAIL

Sign-off's mutants check passed on the top with the two survivors of 2.2,
which ``make mutant-proofs`` proves equal to the design.

3 The derivative
================

The derivative keeps its 2.3 layout, whose whole run is
``release_23.rst``. Its layout settings keep the routed repair as it was
(``ECO_HOLD_PAD = 1``), and in the same clone ``make CONFIG=q32
bank-checksums top-checksums`` rebuilt both its levels:

  CHECKSUMS PASS: 18 stages as in runs/base_21_q32_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_23_q32_top.checksums

4 Not run
=========

The derivative's whole run was not made again. The busiest-queue runs
(``make full-queue-power``) and the shortest loss caught were taken on
builds equal to these layouts by their stage sums (``top_24.rst``), not in
this clone. No DRC draw beyond sign-off's own was made on the top GDS.
