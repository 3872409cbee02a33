..
   ==========================================================================
   release_23.rst             Release run of release 2.3
   ==========================================================================

==================================
release_23: the release run of 2.3
==================================

1 Runs
======

A fresh clone of commit a4e03aa stood beside the locked files with nothing
built, and both configurations' whole runs were started from it in an
empty environment (``env -i HOME=... PATH=... TMPDIR=/tmp``) on
2026-12-24 at 07:43 UTC, ``make signoff SIGNOFF_FLAGS=--release`` and
``make signoff-q32 SIGNOFF_FLAGS=--release`` side by side, each in its own
folders (``build/signoff_all`` and ``build/signoff_all_q32``).

2 Results
=========

Every step passed but the tops' sign-off, in both configurations::

  bank-signoff         pass     14 min      (q32: 17 min)
  top-gds              pass     2 min
  top-signoff          FAIL     31 min      (q32: 37 min)
  check-targets        pass     3 min       (q32: 4 min)
  (scan, bench, lock-gated reset, mutant proofs, views, hand-off and
  checksums all pass; q32 also the hand-off library check)
  make signoff: 17 of 18 steps passed        (q32: 18 of 19)

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sched_bank_q32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  CHECKSUMS PASS: 18 stages as in runs/base_20_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_23_top.checksums
  CHECKSUMS PASS: 18 stages as in runs/base_21_q32_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_23_q32_top.checksums

The tops failed the record check alone, 30 other checks passing, because
``runs/signoff.csv`` still held 2.2's figures::

  fail synth_cells: 24550, recorded as 23584 (within 472)
  fail wire_length_um: 3.2269e+05, recorded as 3.1573e+05 (within 6.31e+03)
  fail cell_area_um2: 4661.2, recorded as 4512.6 (within 90.3)      (q32)
  fail synth_cells: 26322, recorded as 25187 (within 504)           (q32)

The figures of this run were recorded in commit a172541, and each top's
sign-off was run again in the same clone, on the same build, with the
same command and options that ``make top-signoff`` gives::

  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna, faults
  SIGNOFF PASS kinsale_tsu_q32: 31 passed; not applicable: frozen, antenna, faults

The project's checks of the final layouts (check-targets)::

  FLAT func SS setup: worst slack 9.3 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 9.4 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 1.6 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 469.6 ps at u_decl_stage.u_event_file.u_declared.u_macro/r0_clk (at most 590): PASS
  CLOCK skew across partitions: 45.6 ps, top late, u_bank5 early (at most 100): PASS
  TARGET ir_drop_VDD: 1.373 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.546 % (at most 2.5): PASS

  q32:
  FLAT func SS setup: worst slack 3.1 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 504.1 ps at u_bank0/u_body.u_buffer.g_entry[2].data_q[31]$_DFF_P_/CLK (at most 590): PASS
  CLOCK skew across partitions: 37.8 ps, u_bank0 late, top early (at most 100): PASS
  TARGET ir_drop_VDD: 1.375 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.886 % (at most 2.5): PASS

Sign-off's mutants check passed on the top (93.3% of mutants killed, all
control mutants), with the two survivors of 2.2, which ``make
mutant-proofs`` proves equal to the design. A third survivor, in the
reference reset synchronizer, was found in a run before the release and
is now killed by the testmode run.

3 Not run
=========

The whole runs were made once each. The busiest-queue runs, the shortest
loss of lock caught, DRC draws on the top GDS and CI's time on an idle
machine were not measured for 2.3. ``make lock-lost-equiv`` is no longer a
step of the release run (it proves 2.2 against 2.1).
