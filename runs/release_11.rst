..
   ==========================================================================
   release_11.rst             Release 1.1: the release run and its evidence
   ==========================================================================

===========================
Release 1.1 of Kinsale-TSU
===========================

1 Release run
=============

Release 1.1 is commit dca10bb. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it, with nothing built, in an empty environment,
and took 60 minutes, with CI and four DRC draws of the top running beside it. It rebuilt both levels to GDS, ran each level's
whole sign-off under the release bars, then the project's own checks, the
mutant proofs and the hand-off::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     14 min
  top-gds              pass     2 min
  top-signoff          pass     35 min
  check-targets        pass     1 min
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

Both sign-off runs passed, with no pending row and every record figure
within 2% of ``runs/signoff.csv``::

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna,
  faults

The layouts are those of runs bank_13 and top_14: the routed DEF of each
level equals that of the build that their records describe, bit for bit.
A first release run, on commit a465c60, passed 15 of its 16 steps: the
target checks failed because the drop check passed on its bad input,
whose top drop of 2.31% had exceeded the 2.5% of both levels only with
the bank's drop of release 1.0. The bad input now gives the top 2.60%
(commit dca10bb), and the second run passed every step.

2 Targets of release 1.1
========================

The release sets three targets beside those of the statement of work, and
keeps every target of release 1.0 with the same margins, uncertainty, OCV
and port budgets.

==================================  ==============  ==============  ==============
Target                              Limit           1.0             1.1
==================================  ==============  ==============  ==============
Placed cells in the block           at most         218,378         199,322
                                    200,000
Power at TT on the workload         at most         105.7 mW        62.8 mW
                                    100.0 mW
Die area of the block               below           129,943 um2     126,867 um2
                                    129,943 um2
==================================  ==============  ==============  ==============

The power of both releases is sign-off's, on the same basis: each bank at
its own run's figure, and the event file macros and the PLL at both their
own views' figures and the specification's estimates. The placed cells are
counted without taps, fill and decap (``scripts/cell_origins.tcl``).

3 Completion evidence
=====================

The statement of work calls the work complete when flat sign-off passes
with the PLL in place, its halo and supply are clean, and lock-gated reset
is shown in simulation. Each is shown by a step of the release run.

3.1 Flat timing
---------------

``make check-targets`` timed both levels flat, each bank read from its own
routed netlist and extracted parasitics under its instance, with 5% OCV::

  FLAT func SS setup: worst slack 30.4 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 12.3 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 827.7 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 12.3 ps, TNS 0.0 ps (at least 0): PASS

3.2 PLL in place
----------------

The PLL stands at the spine's centre in its 6 um halo. The target checks
found the halo free of cells and of every signal wire on every layer, and
the PLL's supply nets joined only to its own pins and ports, which are the
dedicated bumps::

  TARGET pll_halo: 0 cells, 0 other nets  (none): PASS
  VDDPLL: 1 PLL pins, ports VDDPLL, 1 special wires
  VSSPLL: 1 PLL pins, ports VSSPLL, 1 special wires
  TARGET pll_supply: 0 faults  (none): PASS

The top's sign-off run found both supply nets fed and whole, traced the
layout with no short and no open, and gave their static drop at the
workload's power, fed at the one bump of each::

  grid fed/VDDPLL | has a way in         grid connected/VDDPLL | 0 pins and shapes are cut off
  grid fed/VSSPLL | has a way in         grid connected/VSSPLL | 0 pins and shapes are cut off
  lvs shorts | 0 shorts                  lvs opens | 0 of 30559 nets open
  drop/VDDPLL 0.079571 % (at most 2), 0.557 mV at u_pll.u_cluster_pll
  drop/VSSPLL 0.63671 % (at most 2), 4.46 mV at u_pll.u_cluster_pll

The PLL is a black box in DRC and LVS, traced to its LEF pins, and its
3 mA is the specification's figure.

3.3 Lock-gated reset
--------------------

``make lock-reset-sim`` drives the register port of the RTL as software
would through power-up, a loss of lock while the core runs, and a change
of the divider. Each release of the core reset came after LOCK was
synchronized::

  NOTE core reset released at 438.5 ns, LOCK synchronized since 336.5 ns, raw LOCK since 335.0 ns
  NOTE core reset released at 1078.5 ns, LOCK synchronized since 1006.5 ns, raw LOCK since 1005.0 ns
  NOTE core reset released at 2158.5 ns, LOCK synchronized since 2086.5 ns, raw LOCK since 2085.0 ns
  BENCH PASS

With the synchronized lock forced high from power-up, the run fails, as it
must, when the PLL loses lock (``make lock-reset-sim-fault``).

4 DRC on further draws
======================

Sign-off's DRC check of each level runs on a draw of the die's windows.
Four further draws of each level were run on the GDS of bank_13 and
top_14, each alone with ``--only drc --seed N`` and an output folder of its
own, the four of a level side by side.

=======  ==============================  ===================================
Draw     Bank (36 of 110 windows)        Top (261 of 1,305 windows)
=======  ==============================  ===================================
whole    pass, 23,776 stock markers      pass, 157,277 stock markers
seed 1   pass, 23,701                    pass, 155,883
seed 2   pass, 23,813                    pass, 152,358
seed 3   pass, 24,642                    pass, 153,074
seed 4   pass, 23,266                    pass, 157,799
=======  ==============================  ===================================

No draw found a marker in a rule that the check judges. The markers
counted lie in rules that stock blocks break too, which the check does not
judge. The five draws took in 68 different windows with cells of the
bank's 110 and 646 of the top's 1,305 (``scripts/drc_windows.py``); the
rest of each die was not checked. The whole draws are those of the record
runs of bank_13 and top_14, on the same GDS as the release run.

5 Hand-off
==========

``make handoff`` delivered the views of both levels into
``build/handoff``, listed in its manifest with the run that made each:
GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF for each
corner, the constraints and an SDC for each mode, for ``kinsale_tsu`` (run
top_14) and for ``sched_bank`` (run bank_13), and the views of
``cluster_pll`` and ``sram_1r1w_128x64`` that ``views/`` holds and
sign-off's rebuilt check holds to their generators::

  Kinsale-TSU hand-off of commit dca10bb
  file                                         run          bytes  sha256
  kinsale_tsu/kinsale_tsu.gds                  top_14    85531634  cd0fff94adc7...
  kinsale_tsu/kinsale_tsu.lef                  top_14      174778  f2db624ef542...
  kinsale_tsu/kinsale_tsu_ss.lib               top_14     3987438  82dcb4082e58...
  ...

6 Not run
=========

Each DRC draw checks a share of the die's windows, and the PLL and the
SRAM macros are black boxes in DRC and LVS. The scan and gate
simulations run without cell delays. Power and drop rest on the
specification's estimates of the SRAM power, and the power figure holds
for the workload, whose tasks never reach a queue's body, so the queue
macros' clock gates stay shut. CI ran on a fresh clone of commit dca10bb
with an empty environment beside the release run and the four DRC draws
of the top, and took 17 minutes (10 checks passed, none failed).
