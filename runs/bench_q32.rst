..
   ==========================================================================
   bench_q32.rst              Testbench at 32 queues and at DIV 11
   ==========================================================================

=================================================
bench_q32: the testbench at 32 queues and DIV 11
=================================================

1 Design
========

The block now builds in two configurations that differ only in the number
of queues per bank: q24, the released one, and q32, the derivative. The
testbench takes ``QUEUES`` from ``kinsale_pkg``, which takes it from the
configuration package, so the same source checks both. Every loop of the
testbench that counts queues was read against the specification, and the
ones below follow ``QUEUES``. The others count events, provides, chain
links or rounds, and are unchanged.

==============================================  ========  ==================
Place                                           At q24    Now
==============================================  ========  ==================
Refill trials of the chains run, every queue    24 steps  ``QUEUES`` steps
Heads run, waiters that fill every head         189       ``8 * QUEUES - 3``
Appends run, ready heads that fill one bank     24        ``QUEUES``
Appends run, more tasks for a bank than queues  44        ``QUEUES + 20``
==============================================  ========  ==================

The first two already used the testbench's own constant. The burst of the
appends run fills every queue of its bank, one of them with a short chain,
while a further task waits in the dispatch register. A testbench built for
32 queues and run on the q24 RTL hangs in the heads, appends and chains
runs, so these three do reach the last queue of every bank.

The PLL divider is a plusarg, ``+pll_div=N``, 10 by default. With another
value the testbench writes PLL_DIV after every ``rst_n`` (start-up, the pin
reset of the resets run, the end of the registers run and each exit from
test mode), reads it back and lets four ``clk_ref`` cycles pass before it
polls LOCK, as in the start-up of the *Kinsale-TSU integration notes*
(section 7). At the reset value nothing is written, so a run at DIV 10 keeps
its register accesses and its random sequence. The checks that depend on the
divider follow it:

* At every write of ENABLE the last ``clk_core`` period must be within 1% of
  the ``clk_ref`` period divided by N. A testbench that skips the write
  fails there in each of the four DIV 11 runs.
* The registers run relocks at 6, 12 and then N, measures the ratio of
  ``clk_core_out`` to ``clk_ref`` at each, and expects N to read back after
  an ignored write made while ENABLE is 1.
* The window in which the drain opens after an ENABLE fall is given in
  ``clk_core`` periods (two periods after the ``clk_ref`` edge, one before
  the next), which is 2 ns and 9 ns at DIV 10 as before.

Latency and throughput were already counted on ``clk_core_out`` edges, and
so stay in ``clk_core`` cycles at any divider. The first line of every run
now gives the divider, the ``clk_core`` period and the queue count.

``tb/bench.mk`` lists the configuration package first among its files and
builds into ``build/tb`` (q24) or ``build/tb_q32``, so the two can run side
by side. Its own list adds four runs at DIV 11 with ``clk_ref`` at 100 MHz:
``workload-div11``, ``latency-div11``, ``registers-div11`` and
``resets-div11``. The twelve runs of sign-off keep their names and
plusargs, and ``make bench-verilator`` prints the time of those twelve
together.

2 Survivor and the new eventfile section
========================================

The first mutant run at q32 caught 27 of 30 mutants and left three
survivors. Two are those of release 2.0, the third history entry and the
event file read, which ``make CONFIG=q32 mutant-proofs`` proves equal to the
design. The third was new to this draw::

  survivor 10 (all): rtl/decl_snoop.sv:16: u_decl_stage.u_rename.rename_event[8]
  stuck at 1 in 'bcast_tag[14*port +: 10] == event_number', in the logic of
  u_decl_stage.u_rename.u_rename_snoop.provided_out

The snoop of the rename stage updates the provide byte of a reference held
there, so that a provision held on a ninth generation, or on a counted
event with all eight slots taken, sees its slot freed. The mutant breaks
the compare of broadcast port 1 only, and for events with bit 8 clear. No
run freed such a hold by a provide on port 1, so the mutant changed no
output. The same change made in a copy of the RTL, on port 1 alone, passed
all twelve runs, and on port 0 it hung the chains run.

The eventfile run ends with a new section. A provision is held at Decode,
and the provide that frees it is released in the same cycle as a provide of
another event on the opposite link (link p and p + 4, for every p, so that
each pair comes in both orders). The events are 341 and 682, which between
them hold every event bit at 0 and at 1, and the counted event 645 with all
eight slots outstanding. The section fails if the two provides are not taken
in one cycle. With it, each of the 40 single-bit stuck-at changes of the
rename snoop's event compare, on either port and made in a copy of the RTL,
fails the eventfile run, and the sign-off mutant run catches mutant 10
there.

The section adds 24 rounds to the eventfile run. Its figures change at both
configurations, by that section alone, as given below. Every earlier line of
the run is unchanged.

=============================  ========  ===========
eventfile run                  Before    With it
=============================  ========  ===========
Tasks declared and dispatched  1,209     1,449
Provides                       1,147     1,387
Cycles                         4,995     6,555
Counted waits checked          28        84
Ninth-generation stalls        6         22
=============================  ========  ===========

The mutant runs at q32 are compared below. Both drew the same 30 and 20
mutants.

=====================  ==============  ==================  =====================
Run                    Draw of 30      Control, 20         Survivors
=====================  ==============  ==================  =====================
Before the section     27 caught       20 caught           6, 10, 24
With the section       28 caught       20 caught           6, 24 (both proved)
=====================  ==============  ==================  =====================

In both, one further mutant of the draw (21, a bit of the select's mask in
``bank_select``) was proved equivalent by sign-off and replaced.

3 Runs
======

The runs below were made on the final testbench, from the repository's
root::

  make bench
  make CONFIG=q32 bench
  make bench-verilator
  make CONFIG=q32 bench-verilator
  signoff run signoff/kinsale_tsu.toml --only design,bench,coverage --out build/so_tb_q24 -j 4
  signoff run signoff/kinsale_tsu_q32.toml --only design,bench,coverage --out build/so_tb_q32 -j 4
  signoff run signoff/kinsale_tsu_q32.toml --only mutants --out build/so_mut_q32 -j 4
  make CONFIG=q32 mutant-proofs

Their results are given below. ``make bench`` runs in four states, from
unknown flops and memories, and ``make bench-verilator`` in Verilator.

==============================  ==========================================
Check                           Result
==============================  ==========================================
Four states, q24                16 of 16 runs pass
Four states, q32                16 of 16 runs pass
Verilator, q24                  16 of 16 runs pass, the twelve of sign-off
                                in 14.6 s
Verilator, q32                  16 of 16 runs pass, the twelve of sign-off
                                in 24.1 s
Sign-off, q24                   design, bench and coverage pass, lines
                                1,059 of 1,059, branches 430 of 430
Sign-off, q32                   design, bench and coverage pass, lines
                                1,059 of 1,059, branches 430 of 430
Sign-off mutants, q32           pass, 28 of 30 and 20 of 20 caught
Mutant proofs, q32              the history and read mutants are equal to
                                the design, the forwarding lemma proved
==============================  ==========================================

Sign-off's bench check reported 15.6 s of simulation for the twelve runs at
q24 and 20.8 s at q32, under the limit of 40 s. Both simulators gave the same
lines in every run of both configurations.

3.1 Release 2.0 against q24
---------------------------

The logs of release 2.0's runs are kept in ``build/tb_runs_20_reference``.
The BENCH and FIGURE lines and the checked counts of the twelve runs at q24
are those of release 2.0, in four states and in Verilator, except the
eventfile run's, which differ by the new section (section 2). Before that
section was added, all twelve matched line for line. The first line of each
log now names the divider, and the four-state log opens with a warning of
the simulator that the configuration package has no time unit.

3.2 Both configurations
-----------------------

The runs of both configurations are compared below (tasks declared and
``clk_core`` cycles, from ``make bench`` and ``make CONFIG=q32 bench``).
Only the runs that fill every queue differ.

=================  ==============  ==============  ======================
Run                q24             q32             Verdict, both
=================  ==============  ==============  ======================
workload           1,249 / 11,365  1,249 / 11,365  BENCH PASS
latency            355 / 7,465     355 / 7,465     BENCH PASS
random-1           1,446 / 5,805   1,446 / 5,805   BENCH PASS
random-2           1,539 / 6,215   1,539 / 6,215   BENCH PASS
chains             3,064 / 12,445  3,896 / 15,045  BENCH PASS
counted            1,335 / 14,225  1,335 / 14,225  BENCH PASS
eventfile          1,449 / 6,555   1,449 / 6,555   BENCH PASS
resets             1,881 / 15,515  1,881 / 15,515  BENCH PASS
registers          818 / 32,999    818 / 32,999    BENCH PASS
appends            1,959 / 9,805   1,999 / 9,915   BENCH PASS
testmode           436 / 4,849     436 / 4,849     BENCH PASS
heads              1,609 / 9,085   2,121 / 11,185  BENCH PASS
workload-div11     1,249 / 11,590  1,249 / 11,590  BENCH PASS
latency-div11      355 / 7,619     355 / 7,619     BENCH PASS
registers-div11    886 / 34,048    886 / 34,048    BENCH PASS
resets-div11       2,059 / 17,391  2,059 / 17,391  BENCH PASS
=================  ==============  ==============  ======================

At 32 queues the heads run holds 32 waiting tasks in every bank in each of
its eight fills, and checks 4,048 plain and 4,072 counted waits (3,024 and
3,048 at 24). The longest wait of a ready task in the busy bank of the
appends run is 64 cycles (61 at 24), against the run's bound of 200.

4 Figures at 32 queues
======================

The figures of q32 at both dividers are given below, all in ``clk_core``
cycles. The DIV 10 figures come from ``make CONFIG=q32 bench`` (runs
``workload`` and ``latency``) and from sign-off's bench check, and the DIV 11
figures from the same command (runs ``workload-div11`` and
``latency-div11``). Verilator gave the same figures.

=============================================  =======  =======  =====
Figure                                         DIV 10   DIV 11   Limit
=============================================  =======  =======  =====
``clk_core`` period (ns)                       1.000    0.909
Provide to dispatch, worst of 64 bank/port     6        6        10
pairs, workload and latency runs
Cycles per eight-event task, workload run      8.00     8.00     8
Eight provides in one cycle, last dispatch     9        9
Release to a counted waiter's dispatch         6        6        10
96 provides on eight ports (cycles)            42       42
=============================================  =======  =======  =====

The workload run at DIV 11 ends after 11,590 ``clk_core`` cycles instead of
11,365, because its register accesses and relock times are fixed in
``clk_ref`` cycles.

5 Changes to the testbench
==========================

``git diff 26b4a18 -- tb`` gives::

  tb/bench.mk          |  35 ++++++++++++------
  tb/kinsale_tsu_tb.sv | 101 ++++++++++++++++++++++++++++++++++++++++++++++-----
  2 files changed, 115 insertions(+), 21 deletions(-)

The diff has 24 hunks, 4 in ``bench.mk``. The places changed are listed
below.

======================================  ================================================
Place                                   Change
======================================  ================================================
``bench.mk``, files                     configuration package first
``bench.mk``, folder                    ``build/tb`` or ``build/tb_q32``
``bench.mk``, runs                      four DIV 11 runs, seed or divider after a dash,
                                        total time of the twelve in Verilator
Constants                               ``QUEUES`` from ``kinsale_pkg``
Clocks                                  ``pll_div``, last ``clk_core`` period,
                                        expected period
``program_divider``                     new, called after every ``rst_n``
``enable_core``                         ``clk_core`` period check
``edges_to_drain``                      window in ``clk_core`` periods
Registers run                           last lockable divider, ignored write and its
                                        readback follow the divider
Eventfile run                           held provision freed on either broadcast port
Appends run                             burst of ``QUEUES``, ``QUEUES + 20`` tasks for
                                        one bank
Run selection                           ``+pll_div``, first line with divider, period
                                        and queue count
======================================  ================================================

6 Not run or not checked
========================

* The gate-level simulation, equivalence and every layout check of q32 were
  not run here. The mutant run was made at q32 alone.
* Sign-off runs twelve runs at most, so its bench, coverage and mutant
  checks see only the runs at DIV 10. The four DIV 11 runs are run by
  ``make bench`` and ``make bench-verilator`` alone, and the power run of
  sign-off still reaches 909 ps through a reference at 9.09 ns.
* The random, chains, counted, eventfile, appends, testmode and heads runs
  were not run at DIV 11.
* The bound of ``QUEUES - 1`` other dispatches before a ready head leaves is
  not checked as such. The appends run bounds the wait of a ready task in a
  busy bank by 200 cycles, which holds at either queue count.
