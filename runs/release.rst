..
   ==========================================================================
   release.rst                Release 1.0: the release run and its evidence
   ==========================================================================

===========================
Release 1.0 of Kinsale-TSU
===========================

1 Release run
=============

Release 1.0 is commit 579f6e7. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of it, with nothing built, on 8 threads, and took 54
minutes. It rebuilt both levels to GDS, ran each level's whole sign-off
under the release bars, then the project's own checks, the mutant proofs
and the hand-off. Every step passed::

  bank-gds             pass     1 min
  bank-views           pass     0 min
  bank-signoff         pass     11 min
  top-gds              pass     2 min
  top-signoff          pass     32 min
  check-targets        pass     0 min
  bank-scan-sim        pass     0 min
  bank-scan-sim-fault  pass     0 min
  top-scan-sim         pass     0 min
  top-scan-sim-fault   pass     0 min
  bench                pass     0 min
  lock-reset-sim       pass     0 min
  lock-reset-sim-fault pass     0 min
  mutant-proofs        pass     4 min
  top-views            pass     0 min
  handoff              pass     0 min
  make signoff: 16 of 16 steps passed

Both sign-off runs passed, with no pending row and every record figure
within 2% of ``runs/signoff.csv``::

  SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS kinsale_tsu: 31 passed; not applicable: frozen, antenna,
  faults

The layouts are those of runs bank_11 and top_10: the routed netlists and
DEF of the run equal those of the build that the run records describe, bit
for bit. A first release run on commit 9a001ae, before the mutant proofs
joined ``make signoff``, gave the same verdicts and figures in 51 minutes.

2 Completion evidence
=====================

The statement of work calls the work complete when flat sign-off passes
with the PLL in place, its halo and supply are clean, and lock-gated reset
is shown in simulation. Each is shown below by a step of the release run.

2.1 Flat timing
---------------

``make check-targets`` timed both levels flat, each bank read from its own
routed netlist and extracted parasitics under its instance, on the
databases of the sign-off runs, with 5% OCV.

=============  ==========  ==========================================================
Mode, corner   Slack       Worst path
=============  ==========  ==========================================================
func, SS       +16.1 ps    the rename stage's ``data_event[0]`` to its
                           ``rename_capacity[0]``, through the range lookup
func, FF       +7.9 ps     ``u_bank5`` ``g_head[15].u_head.word_q[57]`` to
                           ``g_head[3].u_head.word_q[57]`` scan input
shift, SS      +863.1 ps   PLL LOCK to the lock synchronizer
shift, FF      +7.9 ps     ``u_bank5``, the same head registers as in func
=============  ==========  ==========================================================

::

  FLAT func SS setup: worst slack 16.1 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 7.9 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift SS setup: worst slack 863.1 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 7.9 ps, TNS 0.0 ps (at least 0): PASS

2.2 PLL in place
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
  lvs shorts | 0 shorts                  lvs opens | 0 of 33069 nets open
  drop/VDDPLL 0.079571 % (at most 2), 0.557 mV at u_pll.u_cluster_pll
  drop/VSSPLL 0.63671 % (at most 2), 4.46 mV at u_pll.u_cluster_pll

The PLL is a black box in DRC and LVS, traced to its LEF pins, and its
3 mA is the specification's figure.

2.3 Lock-gated reset
--------------------

``make lock-reset-sim`` drives the register port of the RTL as software
would through power-up, a loss of lock while the core runs, and a change
of the divider, and watches the core reset against LOCK as the core domain
synchronizes it. Each release of the core reset came after LOCK was
synchronized::

  NOTE core reset released at 438.5 ns, LOCK synchronized since 336.5 ns, raw LOCK since 335.0 ns
  NOTE core reset released at 1078.5 ns, LOCK synchronized since 1006.5 ns, raw LOCK since 1005.0 ns
  NOTE core reset released at 2158.5 ns, LOCK synchronized since 2086.5 ns, raw LOCK since 2085.0 ns
  BENCH PASS

With the synchronized lock forced high from power-up, the run fails, as it
must, when the PLL loses lock (``make lock-reset-sim-fault``).

3 Hand-off
==========

``make handoff`` delivered 36 files into ``build/handoff``, listed in its
manifest with the run that made each: GDS, LEF, Liberty at SS, TT and FF,
the routed netlist, SPEF for each corner, the constraints and an SDC for
each mode, for ``kinsale_tsu`` (run top_10) and for ``sched_bank`` (run
bank_11), and the views of ``cluster_pll`` and ``sram_1r1w_128x64`` that
``views/`` holds and sign-off's rebuilt check holds to their generators.
The integration notes say what each file is for.

4 Not run
=========

The DRC deck ran on a share of the windows of each level (36 of 121 at
the bank, 270 of 1,350 at the top). The PLL and the SRAM macros are black
boxes in DRC and LVS. The scan and gate simulations run without cell
delays. Power and drop rest on estimated macro powers.
