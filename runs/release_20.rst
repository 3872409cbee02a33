..
   ==========================================================================
   release_20.rst             Release run of release 2.0
   ==========================================================================

==================================
release_20: the release run of 2.0
==================================

1 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
3c2839c, with nothing built, in an empty environment (``env -i HOME=...
PATH=... TMPDIR=/tmp``), from 01:45 to 02:41 UTC on 2026-12-23 (3,372 s),
beside a CI run of the same commit (10 passed, 927 s). It rebuilt both
levels with ``clk_core`` at 909 ps, signed them off, ran the project's
checks and wrote the hand-off::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     12 min
  top-gds              pass     2 min
  top-signoff          FAIL     32 min
  check-targets        pass     3 min
  bank-scan-sim        pass     0 min
  bank-scan-sim-fault  pass     0 min
  top-scan-sim         pass     0 min
  top-scan-sim-fault   pass     1 min
  scan-enable-check    pass     0 min
  bench                pass     0 min
  lock-reset-sim       pass     0 min
  lock-reset-sim-fault pass     0 min
  lock-lost-equiv      pass     0 min
  mutant-proofs        pass     2 min
  top-views            pass     0 min
  handoff              pass     0 min
  make signoff: 17 of 18 steps passed

The bank passed every check with the release bars, and the top every check
but one::

  SIGNOFF PASS sched_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL kinsale_tsu (not signed off): 29 passed; failed: crossings; not applicable: lock, frozen, antenna, faults
  fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_bank7.scan_in[0] (clk_core)

The functional constraints of 3c2839c leave setup from ``scan_in``
untimed, and sign-off then takes ``scan_in`` as an asynchronous input in
``func``. The record run that had set the top's figures left the crossings
check out, so this was first seen here. Commit f62f7e3 lists the eight
crossings as scheme other, with the reason that ``scan_en`` holds every scan
flop on its D input in ``func`` (``make scan-enable-check``). It changes the
top's sign-off configuration, the README and the records, and no input of
any build.

2 The top signed off again
==========================

In the same clone, checked out at f62f7e3 and with the layouts of the
release run untouched, the top's whole sign-off ran again with the release
bars (the command of ``make top-signoff``, given directly so that make
rebuilt nothing)::

  SIGNOFF PASS kinsale_tsu: 30 passed; not applicable: lock, frozen, antenna, faults

It ran from 03:00 to 03:32 UTC (1,955 s); crossings passed 14 of 14 items,
levels took the bank's report of the release run, and the record passed
17 of 17 figures. The lock check is not applicable in a clone outside the
project's own folder; ``signoff lock`` passes in the working checkout.

The whole ``make signoff`` was not repeated end to end on f62f7e3.

3 Repeatability and figures
===========================

The stage checksums of the clone equal ``runs/base_20_bank.checksums``
(18 stages) and ``runs/base_20_top.checksums`` (15 stages), so the release
run rebuilt bank_20 and top_20 bit for bit. The record checks passed (16
figures at the bank, 17 at the top, within 2% of ``runs/signoff.csv``).
The project's checks in the run::

  FLAT func SS setup: worst slack 8.1 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 828.2 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 451.7 ps at u_bank0/g_head[22].u_head.dynamic_q[2][4]$_DFF_P_/CLK (at most 590): PASS
  CLOCK skew across partitions: 30.4 ps, u_bank0 late, u_bank7 early (at most 100): PASS
  CLOCK forwarded clock: 400.1 ps at clk_core_out, registers' mean 402.0 ps (within 30): PASS
  TARGET bank_utilization: 51.4 % (at most 52): PASS
  TARGET slvt_share: 6.5 % of 205008 cells (at most 35): PASS
  TARGET ir_drop_VDD: 1.214 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.490 % (at most 2.5): PASS
  TARGET ir_drop_VDDPLL: 0.080 % (at most 2.0): PASS
  TARGET ir_drop_VSSPLL: 0.637 % (at most 2.0): PASS
  TOP SCAN PASS: 8 chains and the exit from test mode in every order of build/kinsale_tsu/kinsale_tsu_final.v
  SCAN ENABLE PASS: every scan enable is scan_en, or a constant 0, through buffers and an even number of inverters
  LOCK_LOST EQUIV PASS: register port equal to release 6c31a9f's with its patch, test_mode tied

Channels, the PLL's halo and supply, the provide pins and routes, the
spares' reach and room passed as well. The twelve bench runs passed in
four states and, within sign-off, in Verilator, with 100% of lines and
branches. The hand-off holds 38 files, and its manifest names commit
3c2839c; its ``NOTES`` give the clock grade. Commit 8609961 adds
to ``NOTES`` the ``clk_ref`` constraint and the untimed setup from
``scan_in``; ``make handoff`` writes that text.

4 DRC draws
===========

Sign-off's DRC checks a draw of windows of the die, and each run of it
passed. At the bank, the release run's draw and six more (``--seed`` 1 to
6, ``--only drc``, each with its own ``--out``, on the same GDS) cover 79
of the 113 windows with cells (83.7% of the cells). The 34 never drawn
(column, row from the south-west) are 0,0 0,1 0,8 0,9 0,10 1,0 1,1 2,0
2,1 3,0 3,1 4,0 4,1 5,0 5,1 6,2 6,3 6,4 6,10 7,4 8,0 8,1 8,6 8,7 8,8 8,9
8,10 9,0 9,8 9,9 10,0 10,1 10,8 10,9, most of them along the die's south
edge and its corners. At the top, the
release runs' draw covers 147 of the 402 windows with cells (50.5% of the
cells); no further top draw was made, and the windows left are listed by
``make drc-windows``. What the undrawn windows hold (cells and wire) was
not tabulated for 2.0. The PLL and SRAM macros are black boxes in DRC and
LVS.

5 Release run of commit 26b4a18
===============================

The whole ``make signoff SIGNOFF_FLAGS=--release`` was then run on a fresh
clone of commit 26b4a18, the release's tip with the crossing entry of
f62f7e3, in an empty environment, from 04:29 to 05:26 UTC on 2026-12-23
(3,418 s). The clone stood beside the locked files, so sign-off's lock
check applied, as it had not in the clone of section 1. Sixteen of
eighteen steps passed::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         FAIL     12 min
  top-gds              pass     2 min
  top-signoff          FAIL     32 min
  check-targets        pass     3 min
  (twelve more steps, scan, bench, lock-gated reset, proofs, views and
  hand-off, all pass)
  make signoff: 16 of 18 steps passed

Both levels failed the lock check alone, and the top's levels check
followed from the bank's verdict::

  SIGNOFF FAIL sched_bank (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL kinsale_tsu (not signed off): 29 passed; failed: lock, levels; not applicable: frozen, antenna, faults
  fail files: 2 of 5 locked files are missing or changed: signoff/kinsale_tsu_q32.limits.toml, signoff/sched_bank_q32.limits.toml

The locked limits gained the two levels of the 32-queue configuration
after 26b4a18, so that commit no longer holds every locked file. Every
other check passed at both levels, crossings included, with the figures
of section 3: setup +48.5 ps at the bank and +10.3 ps at the top, hold
+7.7 and +8.5 ps, 64.7 mW on the workload. The project's checks gave the
same lines as section 3, flat timing at +8.1 ps setup and +10.2 ps hold
in both modes among them.

The stage sums of the clone equal ``runs/base_20_bank.checksums`` (18
stages) and ``runs/base_20_top.checksums`` (15 stages), so 26b4a18 rebuilds
release 2.0's layouts bit for bit. Under today's locked files, 26b4a18
itself does not reach SIGNOFF PASS, because it predates two of them. The
released configuration, unchanged, is signed off with the lock by the
release run of 2.1 (``runs/release_21.rst``).
