..
   ==========================================================================
   release_21.rst             Release run of release 2.1
   ==========================================================================

==================================
release_21: the release run of 2.1
==================================

1 Runs
======

A fresh clone of commit ef411f0 stood beside the locked files with nothing
built, and both configurations' whole runs were started from it in an
empty environment (``env -i HOME=... PATH=... TMPDIR=/tmp``) on
2026-12-23: ``make signoff SIGNOFF_FLAGS=--release`` from 07:27 to 08:34
UTC, and ``make signoff-q32 SIGNOFF_FLAGS=--release`` from 08:04 UTC, so
that the two overlapped in time. Each configuration builds, signs off and
hands off in folders of its own (``build/signoff_all`` and
``build/signoff_all_q32``), so neither run read the other's products but
for the derivative's last step, which loads both hand-offs.

2 Released configuration
========================

``make signoff`` rebuilt the released levels and passed every step::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     14 min
  top-gds              pass     2 min
  top-signoff          pass     40 min
  check-targets        pass     3 min
  (eleven more steps, scan, bench, lock-gated reset, proofs, views and
  hand-off, all pass)
  checksums            pass     0 min
  make signoff: 19 of 19 steps passed

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna, faults
  CHECKSUMS PASS: 18 stages as in runs/base_20_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_20_top.checksums

Both levels passed the lock check and the record of their figures (16 at
the bank, 17 at the top), and their layouts equal release 2.0's at every
stage, so the released configuration is release 2.0's design at 2.0's
figures. The project's checks gave the lines of the release run of
26b4a18, flat timing at +8.1 ps setup and +10.2 ps hold in both modes among
them.

3 The 32-queue configuration
============================

``make signoff-q32`` rebuilt the derivative's levels from nothing and passed
every step, from 08:04 to 09:16 UTC (4,335 s)::

  bank-gds             pass     2 min
  bank-views           pass     0 min
  bank-signoff         pass     17 min
  top-gds              pass     2 min
  top-signoff          pass     36 min
  check-targets        pass     4 min
  (eleven more steps, scan, bench, lock-gated reset, proofs, views and
  hand-off, all pass)
  checksums            pass     0 min
  handoff-library      pass     0 min
  make signoff: 20 of 20 steps passed

  SIGNOFF PASS sched_bank_q32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kinsale_tsu_q32: 31 passed; not applicable: frozen, antenna, faults
  CHECKSUMS PASS: 18 stages as in runs/base_21_q32_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_21_q32_top.checksums
  HANDOFF LIBRARY PASS: build/handoff build/handoff_q32

The record of the figures passed at both levels (16 at the bank, 17 at the
top), so the release run repeats bank_q32 and top_q32d bit for bit. The
project's checks::

  FLAT func SS setup: worst slack 7.9 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 822.0 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 497.8 ps (at most 590): PASS
  CLOCK skew across partitions: 35.7 ps, u_bank2 late, top early (at most 100): PASS
  TARGETS PASS

The hand-off library check first failed on its two bad inputs, as it
must, and then passed on the two hand-offs of this clone.

4 CI
====

``bash .ci/run`` in a fresh clone of f53daa7, the tip with CI's last change,
with ``CI=true`` and an empty ``HOME``, passed 13 checks in 1,215 s while
both release runs and two DRC draws ran on the machine (the released
top's function check alone took 725 s, against 605 s unloaded in release
2.0's CI). The derivative's function check (lock, design, bench and
coverage) and its bank through placement, proof and early check run beside
the released checks. CI leaves the derivative's mutants, its top level and
its layouts to this release run.

5 Not run
=========

The whole runs were made once each. Neither the DRC of every window nor
LVS of the PLL and SRAM macros is run (they are black boxes). The release
bars at both configurations were met with nothing in ``signoff/pending``.
