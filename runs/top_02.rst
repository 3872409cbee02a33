..
   ==========================================================================
   top_02.rst                 Shift balance of the two clock roots
   ==========================================================================

=============================================
Shift balance of the two clock roots (top_02)
=============================================

1 Cause
=======

In shift both roots select clk_test. The core registers see it through the
core mux beside the PLL and the trunk, the reference registers through the
reference mux at the bottom of the spine and their own small tree. The
flow times only the functional clocks, in which clk_ref and clk_core are
asynchronous, so top_01 left the two roots about 200 ps apart at FF and
every crossing between them, and the scan chain through the register
port, missed hold in shift.

2 Runs
======

Three runs, on the bank views of the second bank build, tried the balance.
Each changed only the clock tree step and what follows it. The shift
figures below are from the flat timing of both levels at FF
(``make top-flat-timing``).

=======  ===================================================  ==============  ==============
Run      Balance of the reference root in shift               Gap SS / FF     Shift hold FF
=======  ===================================================  ==============  ==============
top_02   4 delay cells (HB4xp67) ahead of the mux, at SS      -12 / +75 ps    -53.5 ps
top_03   19 buffers (BUFx4f, LVT) ahead of the mux, SS + FF   -8.6 / +4.2 ps  -14.7 ps
top_04   as top_03, then a hold repair in shift constraints   -8.6 / +4.2 ps  +5.6 ps
=======  ===================================================  ==============  ==============

The gap is the core root's shift latency minus the reference root's, as
the clock tree step estimates it. The delay cells of top_02 matched the
roots at SS, but they speed up far more than the tree's LVT buffers from
SS to FF, so the reference root was 75 ps early there again. Buffers of the
tree's own kind, added while they bring the two closer at both corners,
hold the gap under 10 ps at each.

The remaining misses of top_03 came from derates: the two roots share only
the clk_test port's buffer, so a crossing sees the full 5% on some 300 ps of
clock on each side, about 30 ps in all.

.. code-block:: text

   u_reg_port.rdata_q[26]$_DFF_P_/QN -> u_core_regs.u_tasks_dispatched.low[7]$_DFF_P_/SI
     launch clock 273.9 ps, capture clock 316.9 ps, slack -14.7 ps (FF, shift)

3 Fix
=====

The repair on the routed database now runs twice: first in the shift
constraints, for hold, then in the functional ones. The shift pass added
about 470 buffers and the functional pass none.

.. code-block:: text

   shift, before the repair, at fast: setup 886.5 ps (TNS 0.0), hold -14.8 ps (TNS -184.7)
   shift, after the repair, at fast: setup 886.5 ps (TNS 0.0), hold 12.3 ps (TNS 0.0)
   func, after the repair, at slow: setup 20.9 ps (TNS 0.0), hold 27.0 ps (TNS 0.0)
   func, after the repair, at fast: setup 230.4 ps (TNS 0.0), hold 12.3 ps (TNS 0.0)

Flat timing of top_04 across both levels then met every check.

======================  ==========  ==========
Flat check              top_03      top_04
======================  ==========  ==========
func, SS, setup         +33.2 ps    +20.9 ps
func, FF, hold          +5.6 ps     +5.6 ps
shift, SS, setup        +773.5 ps   +773.5 ps
shift, FF, hold         -14.7 ps    +5.6 ps
======================  ==========  ==========

The functional hold of +5.6 ps lies inside each bank (append_word_q[33]
to the append buffer), whose own run reads it a few ps better. The worst
setup path, +20.9 ps, runs inside the declaration stage, from the rename's
data_event register to rename_capacity.
