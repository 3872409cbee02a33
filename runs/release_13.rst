..
   ==========================================================================
   release_13.rst             Release run of release 1.3
   ==========================================================================

==================================
release_13: the release run of 1.3
==================================

1 Release run
=============

Release 1.3 is commit 6c31a9f. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it, with nothing built, in an empty environment
(``env -i HOME=... PATH=... TMPDIR=/tmp``), from 20:39 to 22:12 UTC on
2026-12-22 (5,565 s). It rebuilt the bank and the base's top, signed off
both, ran the project's checks, applied the ECO to the routed top, signed
off the ECO's top and wrote the hand-off::

  top-signoff          pass     32 min
  check-targets        pass     3 min
  ...
  eco-gds              pass     0 min
  eco-signoff          pass     34 min
  eco-checks           pass     0 min
  eco-bench            pass     0 min
  eco-views            pass     0 min
  handoff              pass     0 min
  make signoff: 21 of 21 steps passed

The three sign-off runs, each with the release bars, ended::

  SIGNOFF PASS sched_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS kinsale_tsu_eco: 31 passed; not applicable: lock, antenna, faults

The lock check is not applicable in a clone outside the project's own
folder, where the locked files are not at hand; ``signoff lock`` passes in
the working checkout. Every record check passed (16, 17 and 17 figures
within 2% of ``runs/signoff.csv``). The base's top gave top_16's figures
(setup +27.2 ps, hold +12.1 ps, 23,525 cells, 63.17 mW, 313,054 um of
wire), and the ECO's top eco_13's (setup +27.5 ps, hold +12.1 ps, 63.17
mW, 313,481 um). The ECO's own checks in the run::

  FLAT func SS setup: worst slack 33.7 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 12.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 853.6 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 12.5 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK insertion: 477.9 ps at u_decl_stage.u_event_file.u_declared.u_macro/r0_clk (at most 590): PASS
  CLOCK skew across partitions: 39.6 ps, top late, u_bank7 early (at most 100): PASS
  CLOCK forwarded clock: 441.0 ps at clk_core_out, registers' mean 424.7 ps (within 30): PASS
  TARGET ir_drop_VDD: 1.062 % (at most 2.5): PASS
  TARGET ir_drop_VSS: 1.162 % (at most 2.5): PASS
  TOP SCAN PASS: 8 chains and the exit from test mode in every order of build/eco/kinsale_tsu_eco.v

The lock-gated reset simulation of the patched copy and the twelve runs
of the patched bench in four states passed. The hand-off holds 39 files
and its manifest names commit 6c31a9f; the top's files come from run
eco_13, with ``kinsale_tsu/lock_lost_eco.txt`` naming the patches, the 14
spares used and the layers changed.

Outside the run, on the same ECO netlist: ``make eco-bench-gate`` (the
patched bench in four states on the ECO's routed netlist, 12 of 12, and
failing on the base's) and ``make eco-mutants`` (8 of 9 caught, the
missing ``test_mode`` clear listed).

Commits after 6c31a9f change no result of ``make signoff``: CI's ECO check
removes its output folder first (ac60546), ``make eco-bench-gate`` and
``scripts/eco_windows.py`` were added, and the records and the README were
written.

2 Base rebuilt the same
=======================

The release run built the base from its sources before the ECO. Its stage
checksums, taken in the release clone and compared with
``runs/base_13_bank.checksums`` and ``runs/base_13_top.checksums``,
matched at every stage::

  CHECKSUMS PASS: 18 stages as in runs/base_13_bank.checksums
  CHECKSUMS PASS: 15 stages as in runs/base_13_top.checksums

Those records were written on this machine by the build in the working
checkout. Builds in other clones during the search for the cause
(``eco_13.rst``, section 1) gave the same sums at every stage: repeated,
beside a loaded machine, at 1 to 8 threads, and in a clean environment.

The ECO's layout came out the same in the release clone as in the working
checkout: the final DEF's sum is ``7e3d88d115b360ca`` and the GDS's, with
its dates cleared, ``13ebcb2c492689d0`` in both, so the DRC draws on the
working checkout's ECO GDS (section 3) hold for the release's.

3 DRC draws
===========

Sign-off's DRC checks a seeded draw of windows: 36 of the bank's 121 and
261 of the top's 1,305. ``scripts/drc_windows.py`` now names each drawn
window by its column and row on the die's grid, so that no two share a
name, and fails on a repeated name (``tests/cases/drc_window_repeated.py``
makes the bad input) and on a grid that disagrees with the check's note.

Bank: seeds 61 to 94 (34 draws, ``make drc-bank-N``, 2 jobs each), all
passed with no judged violation (21,582 to 24,327 stock markers). With
the record of seeds 0 and 16 to 60, 104 of the bank's 113 windows with
cells have been drawn. The 9 left are below, with what the final DEF
places in them and the chance that a draw takes each in, estimated from
20,000 simulated draws weighted as the check weights them, by signal
wire. About 370 more draws would reach all of them with a probability of
90%, so the draws were stopped.

======  =====  ===========  ================  ===============
Window  Cells  Logic cells  Signal wire (um)  Chance per draw
======  =====  ===========  ================  ===============
0,1     257    15           9                 1.8%
0,2     266    9            119               1.7%
0,10    189    0            0                 1.0%
1,0     216    0            0                 1.0%
2,0     217    0            0                 1.0%
3,0     218    0            1                 1.1%
4,1     280    0            28                1.1%
9,9     281    2            148               1.4%
10,9    323    13           39                1.8%
======  =====  ===========  ================  ===============

Top: seeds 3 and 4 (3 jobs each, about 54 minutes each on the loaded
machine) passed, 261 windows each, with no judged violation (153,646 and
156,087 stock markers). Together they took in 209 of the top's 402
windows with cells (52%). The release runs' own draws (seed 0) and seeds
1 and 2 of release 1.2 were not recounted, since their folders are not on
this machine.

ECO: ``make eco-windows`` finds 19 windows that the ECO's changed wires
touch (12,2, 13,1 to 13,3, and 14,0 to 14,14, the column of the register
port and of the long new net of the hold flag). The draw of seed 1 on the
ECO's GDS (``make drc-eco-1``, 3 jobs, 54 minutes) took in all 19 and
passed with no judged violation (156,170 stock markers). The script fails
with no draw given and on a copy of the ECO's DEF with a stray wire in a
window that the draw did not take in.

4 CI
====

``.ci/run`` on a fresh clone of release 1.2's commit c269910, in an empty
environment: 10 passed, 0 failed, 902 s (``runs/release_12.rst``, section
5). On release 1.3's commit, CI also applies the patches to its own copy
and runs the patched bench with its coverage beside the base's
(``eco-function``). ``.ci/run`` on a fresh clone of commit ac60546, in an
empty environment: 11 passed, 0 failed, 947 s. A first run on 6c31a9f
failed its ECO check, since sign-off refused an output folder that stood
there empty; ac60546 removes it first.

5 Not run or not reached
========================

- DRC of every window of either level (section 3).
- The ECO's three registers are spare flops on no scan chain, so scan does
  not test them.
- LOCK_LOST's limits: a loss that no ``clk_core`` edge samples is not
  counted, and a loss within about four ``clk_core`` cycles before a write
  of ENABLE 0 may leave it clear (design review K1, K7).
- The spares left free after the ECO were not measured again for reach.
- Power and drop on the busiest queues (``make full-queue-power``) were
  run on the base (``runs/release_12.rst``), not on the ECO.
