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
