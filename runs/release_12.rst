..
   ==========================================================================
   release_12.rst             Release 1.2: the release run and its evidence
   ==========================================================================

===========================
Release 1.2 of Kinsale-TSU
===========================

1 Release run
=============

Release 1.2 is commit c269910. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it, with nothing built, in an empty environment.
It rebuilt both levels to GDS, ran each level's whole sign-off under the
release bars, then the project's own checks, the scan, bench and reset
simulations, the mutant proofs and the hand-off::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     13 min
  top-gds              pass     2 min
  top-signoff          pass     39 min
  check-targets        pass     3 min
  bank-scan-sim        pass     0 min
  bank-scan-sim-fault  pass     0 min
  top-scan-sim         pass     0 min
  top-scan-sim-fault   pass     0 min
  bench                pass     0 min
  lock-reset-sim       pass     0 min
  lock-reset-sim-fault pass     0 min
  mutant-proofs        pass     2 min
  top-views            pass     0 min
  handoff              pass     0 min
  make signoff: 16 of 16 steps passed

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna,
  faults

The routed DEFs of both levels equal those of runs bank_14 and top_16 bit
for bit. A first release run, on commit 2317516, passed 15 of 16 steps:
the top rebuilt on this machine differed from top_15 and ended scan chain
0 on a ``clk_ref`` flop, which failed sign-off's crossing check, and its
record failed (``top_16.rst``).

2 Targets of release 1.2
========================

Release 1.2 adds spare cells to the base of both levels and changes no
function. It keeps every target of releases 1.0 and 1.1 with the same
margins, uncertainty, OCV and port budgets, and adds the targets below.

==================================  ==================  ==================  ======================
Target                              Limit               Measured            Check
==================================  ==================  ==================  ======================
Spare cells, bank                   each kind within    30 groups, 450      ``spare_cells.tcl``,
                                    22 um of every      cells, 19.3 um at   bank_14
                                    standard cell       most
Spare cells, top                    the same            129 groups, 2,064   ``spare_cells.tcl``,
                                                        cells, 19.0 um at   base of 1.3
                                                        most
Room round each group, M2 / M3      0.30 free           0.53 / 0.65 bank,   ``spare_room.py``,
                                                        0.59 / 0.60 top     base of 1.3
Placed cells, spares aside          200,000             197,583             bank_14, top_16
Placed cells with spares            stated              203,247             bank_14, top_16
Bank utilization, spares counted    52%                 51.4%               bank_14 target check
Channels between banks              10 um               8.64 um, plain      base of 1.3, target
                                                                            check
Die area                            below 129,943 um2   128,405 um2         top_16 sign-off
Power at TT on the workload         100.0 mW            63.2 mW             top_16 sign-off
Power and drop, busiest queues      recorded            63.6 mW, drop       ``make
                                                        below               full-queue-power``
DRC of every window with cells      every window, or    not reached:        ``drc_windows.py``
                                    the coverage        below
==================================  ==================  ==================  ======================

The die grows by 1,538 um2 over release 1.1's 126,867 um2, all of it the
bank's core, which is one step of 1.728 um wider to hold its 56.9 um2 of
spares under 52% (``bank_14.rst``).

The rows checked on the "base of 1.3" were measured on the base of release
1.3, which equals top_16. Both of its levels were rebuilt on this machine
from the sources of c269910 into ``build/sched_bank`` and
``build/kinsale_tsu``, with the stage checksums of
``base_13_bank.checksums`` and ``base_13_top.checksums``. The commands of
``make check-targets`` ran on the top's ``6_final.odb`` and its final DEF
and GDS: ``scripts/spare_cells.tcl`` (19.0 um at most, for ``SDFHx1``,
against 18.8 um on top_15), ``scripts/spare_room.py`` (0.59 / 0.60,
against 0.58 / 0.62 on top_15) and the ``channels`` target of
``scripts/layout_targets.tcl`` (8.64 um, as on top_15). On the base's bank
they gave bank_14's figures again.

3 Power and drop with the queues in use
=======================================

The workload never reaches a queue's body, so the sixteen queue macros and
their clock gates stay shut on it. ``scripts/queue_activity.sh`` built the
testbench with a probe on every queue macro and counted their reads and
writes in each bench run, over the run's simulated time::

  run                         reads   writes  macros  time us   per us
  test=workload                   0        0    0/16     11.0      0.0
  test=random,seed=2            162      162   16/16      6.0     54.0
  test=chains                  2634     2634   16/16     12.0    439.0
  test=appends                 1588     1472   16/16     10.0    306.0
  QUEUE busiest run: test=chains, 439.0 macro accesses per us

Five runs never reach a body (workload, latency, eventfile, registers and
heads). ``make full-queue-power`` then ran sign-off's own power and drop
checks at both levels on ``test=chains``, each level from a copy of its
configuration that names that run, with each bank at the top drawing its
own run's power on it (5.55 mW). It ran on the base of release 1.3 with
``FULL_QUEUE_OUT=build/full_queue_13``, in 25 minutes. The workload's
columns come from the base's own runs: the bank's whole sign-off
(``build/signoff_bank``, ``SIGNOFF PASS``), and at the top sign-off's power
and drop checks alone (``signoff run signoff/kinsale_tsu.toml --only
power,ir``, in ``build/base13_figures/top_workload``), since the top's
whole sign-off of the base had not run. Power at TT by class, by
``scripts/power_breakdown.py`` on each run's folder:

===============================  ===========  ===========  ===========  ===========
Class (mW at TT)                 Bank,        Bank,        Top,         Top,
                                 workload     chains       workload     chains
===============================  ===========  ===========  ===========  ===========
Clock network                    0.681        0.685        3.095        3.095
Registers                        0.353        0.350        5.934        5.901
Combinational                    0.177        0.118        1.899        1.893
Macros, their own views          0.258        0.400        3.385        3.237
Spare cells                      under 0.001  under 0.001  under 0.001  under 0.001
Macro estimates of the spec      4.000        4.000        5.100        5.100
Banks                            --           --           43.760       44.400
Total                            5.468        5.553        63.173       63.626
===============================  ===========  ===========  ===========  ===========

The queue macros' own views draw 0.14 mW more in each bank on the busiest
run, as their clock gates open for their accesses. The specification's
estimate of 2.0 mW for each queue macro is a fixed figure, whether the
macro is used or not, so it does not follow the activity. The static drop
of the block, top and bank added by ``scripts/ir_drop_total.py`` on the
same runs, stays within its limits:

=========  ==========  ==========  =======
Supply     Workload    Chains      Limit
=========  ==========  ==========  =======
VDD        1.06%       1.08%       2.5%
VSS        1.16%       1.19%       2.5%
VDDPLL     0.08%       0.08%       2.0%
VSSPLL     0.64%       0.64%       2.0%
=========  ==========  ==========  =======

The top's figures equal those that top_16's own runs gave (63.173 mW on
the workload, 63.626 mW on ``test=chains``). This record first gave the
top's classes of top_15, whose top differs from the release's:

======================================  ============  ============  ============  ============
Top (mW at TT, drop in %)               top_15,       top_15,       Base,         Base,
                                        workload      chains        workload      chains
======================================  ============  ============  ============  ============
Clock network                           2.931         2.931         3.095         3.095
Registers                               5.867         5.836         5.934         5.901
Combinational                           1.703         1.701         1.899         1.893
Macros, their own views                 3.385         3.237         3.385         3.237
Total                                   62.746        63.206        63.173        63.626
Drop VDD / VSS, top and bank            1.14 / 1.21   1.10 / 1.25   1.06 / 1.16   1.08 / 1.19
======================================  ============  ============  ============  ============

The workload's figure stays the release's power figure. The power on the
busiest run comes from activity without cell delays, so glitches are left
out, and from the specification's estimates of the SRAM power.

4 DRC of every window
=====================

Each draw is sign-off's DRC with ``--only drc --seed N`` and its own
--out, on the GDS of the release's layouts. Every draw passed, with no
judged violation; the markers of the rules that stock blocks break too
are not judged:

====================  =======  ===========  ============================
Level, seeds          Verdict  Violations   Stock markers, per draw
====================  =======  ===========  ============================
bank, 0 (release)     pass     0            22,760
bank, 16 to 60        pass     0            21,754 to 24,620
top, 0 (release)      pass     0            157,468
top, 1 and 2          pass     0            156,170 and 153,096
====================  =======  ===========  ============================

Seeds 1 to 15 of the bank were drawn on the same bank layout in the
earlier session; their folders were lost with that machine and are not
counted here. Coverage, by ``scripts/drc_windows.py`` with the final DEF::

  bank: WINDOWS of the die (11 x 11 of 9.11 x 9.43 um) with cells,
        drawn in some run: 94 of 113 (83.2%)
  bank: WINDOWS cells in drawn windows: 48738 of 52478 (92.9%)
  bank: never drawn: 0,0 0,1 0,2 0,10 1,0 1,1 2,0 2,1 3,0 3,1 4,1 5,0
        5,1 6,0 9,0 9,9 10,1 10,8 10,9
  top:  WINDOWS with cells in all runs together: 497 (10 um squares)
  top:  WINDOWS FAIL: drew 261 windows, 258 of them in distinct windows

Not every window with cells was checked. The check favours windows with
more signal wire, so the bank's windows along its south edge, with few
wires, are seldom drawn. At the top the count against the die's windows
failed: the script names a drawn window by the centre of its boundary
shapes, and three pairs of the top's windows fell on one name, so that
count is open and the top's coverage is given in 10 um squares alone.
The script fails on a folder without a finished drc check and on a die
whose grid disagrees with the check's count (both seen). The next draws
go on from bank seed 61 and top seed 3.

5 CI
====

``.ci/run`` on a fresh clone of commit 2317516, with an empty HOME,
passed ``10 passed, 0 failed`` in 877 s.

On 2026-12-22 it ran again on this machine on the release commit c269910,
in a fresh clone checked out at that commit, in an empty environment
(``env -i HOME=$(mktemp -d) PATH=$PATH TMPDIR=/tmp bash .ci/run``). It
passed every check, ``10 passed, 0 failed``, in 902 s (15 minutes), while
a whole sign-off of the top ran on the same machine::

  top-function      passed in 590 s
  bank-lock         passed in 6 s
  bank-place        passed in 28 s
  bank-equiv        passed in 4 s
  bank-equiv-fault  passed in 35 s
  check-floorplan   passed in 1 s
  bank-early        passed in 66 s
  bank-views        passed in 54 s
  top-pin-check     passed in 38 s
  top-early         passed in 80 s

6 Not checked
=============

The top's whole sign-off of the base of release 1.3 was not part of these
measurements, so its power figures at the top come from sign-off's power
and drop checks run alone.

No metal-only change was made on the spares: the ECO that will use them is
a job of its own. The spare flops are on no scan chain, so a fix that uses
one is untested by scan. ``scripts/queue_activity.sh`` is a measurement and
was not run on a bad input.
