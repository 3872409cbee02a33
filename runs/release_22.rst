..
   ==========================================================================
   release_22.rst             Release run of release 2.2
   ==========================================================================

==================================
release_22: the release run of 2.2
==================================

1 Runs
======

A fresh clone of commit 9360167 stood beside the locked files with nothing
built, and both configurations' whole runs were started from it in an
empty environment (``env -i HOME=... PATH=... TMPDIR=/tmp``) on
2026-12-23: ``make signoff SIGNOFF_FLAGS=--release`` from 15:19 UTC and
``make signoff-q32 SIGNOFF_FLAGS=--release`` from 15:29 UTC, so that the two
overlapped in time, each in its own folders (``build/signoff_all`` and
``build/signoff_all_q32``).

2 Released configuration
========================

Every step passed but the last::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     14 min
  top-gds              pass     2 min
  top-signoff          pass     36 min
  check-targets        pass     3 min
  (twelve more steps, scan, bench, lock-gated reset, proofs, views and
  hand-off, all pass)
  checksums            FAIL     0 min
  make signoff: 18 of 19 steps passed

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna, faults
  CHECKSUMS PASS: 18 stages as in runs/base_20_bank.checksums
  CHECKSUMS FAIL: first stage that differs from runs/base_20_top.checksums: synth

The bank rebuilt equal to release 2.0's sums at all 18 stages. The top's
comparison was still made against 2.0's record, which the new RTL cannot
match from synthesis on. Its sums were then recorded from this run as
``runs/base_22_top.checksums``, and the separate build of the same inputs
in the working checkout (the layout of runs top_22) equals them at all 15
stages::

  CHECKSUMS PASS: 15 stages as in /work/rel22/build/kinsale_tsu/checksums.txt

``make top-checksums`` now compares with that record. The project's checks
of the final layouts::

  FLAT func SS setup: worst slack 21.0 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 741.1 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 8.6 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 451.1 ps at u_provide_arbiter.bcast_valid[0]$_SDFF_PP0_/CLK (at most 590): PASS
  CLOCK skew across partitions: 40.0 ps, top late, u_bank7 early (at most 100): PASS
  TARGET lock_stub: 7.46 from the pin, 8.88 routed um (at most 10 and 20, no buffer): PASS
  TARGET slvt_share: 7.4 % of 205109 cells (at most 35): PASS
  TARGET ir_drop_VDD: 1.219 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.617 % (at most 2.5): PASS
  TARGETS PASS

3 The 32-queue configuration
============================

The derivative's run, on levels named ``sched_bank_q32`` and
``kinsale_tsu_q32`` from synthesis on::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     19 min
  top-gds              pass     3 min
  top-signoff          pass     38 min
  check-targets        pass     3 min

  SIGNOFF PASS sched_bank_q32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu_q32: 31 passed; not applicable: frozen, antenna, faults

The bank's die goal of 12,600 um2 passed (12,541 um2), as did the top's of
147,000 um2 (146,858 um2). The project's checks::

  FLAT func SS setup: worst slack 15.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 10.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 787.3 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 10.3 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 484.1 ps at u_bank2/u_body.u_buffer.g_entry[2].data_q[31]$_DFF_P_/CLK (at most 590): PASS
  CLOCK skew across partitions: 47.3 ps, u_bank2 late, top early (at most 100): PASS
  TARGET lock_stub: 7.46 from the pin, 8.74 routed um (at most 10 and 20, no buffer): PASS
  TARGET slvt_share: 7.4 % of 259936 cells (at most 35): PASS
  TARGET ir_drop_VDD: 1.769 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.834 % (at most 2.5): PASS
  TARGETS PASS

The remaining steps passed; the top's stage sums differed from 2.1's
record from synthesis on, as the released top's did, and the hand-off
library check passed on both hand-offs::

  CHECKSUMS PASS: 18 stages as in runs/base_21_q32_bank.checksums
  CHECKSUMS FAIL: first stage that differs from runs/base_21_q32_top.checksums: synth
  make signoff: 19 of 20 steps passed

The bank equals 2.1's sums under the old names. The top's sums are
recorded from this run as ``runs/base_22_q32_top.checksums``.

4 Figures
=========

The figures of both configurations stand in the README beside 2.1's. The
power of both is taken on the workload at DIV 11 on the 100 MHz reference:
64.8 mW at 24 queues and 69.3 mW at 32.

5 Not run
=========

The whole runs were made once each. No DRC draw was made on either top
GDS of 2.2; the PLL and SRAM macros are black boxes in DRC and LVS. CI's
time was not measured on an idle machine. A release run of 2.1 or earlier
now fails the lock check on the derivative's two limits files, which
gained the die goals after it.
