..
   ==========================================================================
   bench_22.rst               Testbench of release 2.2: losses of lock
   ==========================================================================

======================================
bench_22: the testbench of release 2.2
======================================

1 What changed
==============

The testbench and the model change only where the function of LOCK_LOST
and ENABLE changes, and for the check of the latency bound of a queue
head. ``runs/bench_22.diff`` holds ``git diff ef411f0 7353c8b -- model tb``
(669 lines added and 36 removed in six files); later commits of 2.2 do not
touch ``model`` or ``tb`` but for the call of the head check's report.

* The PLL model can hold LOCK low for a chosen time, a chosen delay after
  the next ``clk_ref`` or ``clk_core`` edge, and writes the time of the
  fall.
* The resets run and its DIV 11 twin take the cases of the plan's test
  paragraph and of design review rows N1 to N4: a loss of 0.2 ns between
  two ``clk_core`` edges and two ``clk_ref`` edges, one between core edges
  across a reference edge, one across a core edge, one of 25 ns, each with
  ENABLE 1 and again with ENABLE 0; ENABLE written 1 into a low lock; a
  loss 1.5 ns before and 0.5 ns after the edge of a write of ENABLE 0,
  followed by a clear of bit 9 or a write of ENABLE 1 in the next access; a
  core register access raised just after a loss; a loss inside a minimum
  ``rst_n`` pulse and one at its fall. The testmode run and its DIV 11 twin
  take a loss 0.2 ns before test mode is entered with no ``clk_test`` edge,
  one inside test mode, and the exit.
* STATUS and CONTROL are read through the register port. One read passes
  every three ``clk_ref`` edges, so each loss is repeated six times at the
  same phase with the reads shifted, which gives both registers at every
  edge from 1 to 12 after the fall. The repeats must agree.
* Two checks of 2.1 changed with the function: after a loss too short for
  LOCK, ENABLE now reads 0 (it read 1 with the core held), and the write
  edge of ENABLE 0 is measured on a running core.
* ``tb/head_wait_check.sv``, bound into every bank's select, counts the
  dispatches of other heads while a head is ready, and fails the run the
  moment a count passes QUEUES - 1. Each run prints its worst count.

2 Results
=========

All 17 runs (the twelve of sign-off, and workload, latency, registers,
resets and testmode at DIV 11) pass in four states and in Verilator in both
configurations (``make bench``, ``make bench-verilator``, each also with
``CONFIG=q32``); the twelve of sign-off take 20.2 s together in Verilator at
24 queues on a loaded machine. The runs that do not touch a loss of lock
give 2.1's lines. On 2.1's RTL the new cases fail exactly where 2.1 misses
a loss: the 0.2 ns loss, the loss across a reference edge, the loss across
a core edge, the loss before the window followed by ENABLE 1, and the core
access; the others pass there too.

The worst count of the head check per run, from ``make bench`` in both
configurations at commit 9360167 with the report's call, is given below. The appends and
heads runs reach the bound, so the bound is tight, the bound is tight, and ``make
head-wait-fault`` sees the appends run fail on a select of fixed priority
(24 dispatches ahead of a ready head at 24 queues, 32 at 32).

=================================================  ===========  ===========
Run                                                24 queues    32 queues
=================================================  ===========  ===========
workload, workload-div11                           3 of 23      3 of 31
latency, latency-div11                             0 of 23      0 of 31
random-1                                           6 of 23      6 of 31
random-2                                           8 of 23      8 of 31
chains                                             22 of 23     30 of 31
counted, eventfile, testmode (and DIV 11)          1 of 23      1 of 31
resets                                             2 of 23      2 of 31
resets-div11                                       1 of 23      1 of 31
registers, registers-div11                         0 of 23      0 of 31
appends                                            23 of 23     31 of 31
heads                                              23 of 23     31 of 31
=================================================  ===========  ===========

3 Not covered
=============

* Sign-off's bench may not bind inside the design, so its own runs list
  the head check's package alone and print that the check did not run. The
  bound is checked in ``make bench`` and ``make bench-verilator``.
* Mutants that drop the reference reset or ``test_mode`` from the arm, or
  the core flag's clear of ENABLE or set of LOCK_LOST, cannot be told apart
  in simulation without wire delay: ENABLE's own flop already falls in
  reset and test mode, and the catch takes every pulse in the model. Hand
  faults of the arm stuck at either value, the set or clear pin held, the
  core's gating removed, and the catch's set of LOCK_LOST or clear of
  ENABLE removed are all caught.
* The testbench takes a register's value as it stood when ``reg_ack`` rose;
  the ports and registers document does not state the edge.
