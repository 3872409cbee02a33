..
   ==========================================================================
   pll.rst                    Cluster PLL views and assumptions
   ==========================================================================

=====================================
Kinsale-TSU cluster PLL: views
=====================================

1 Design
========

``cluster_pll`` multiplies the 100 MHz reference on ``REF`` by its divider
setting ``DIV`` and drives the result on ``CLK``, which the constraints name
``clk_core``. The block runs it at ``DIV`` 10 (1.0 GHz) or ``DIV`` 11
(1.1 GHz), the second on assumptions that section 6 lists. ``LOCK`` tells
when the output has settled. Inside the block it drives the set pin of a
catch flop through one gate that stands beside the PLL's pin edge, and the
lock synchronizers of both clocks beyond it (datasheet, 7.3.2). The PLL is designed by the analog team and
reaches the block as a black box of 30 x 30 um. The
block's abstract, timing, simulation and LVS views are written from the
*Kinsale-TSU task scheduler: datasheet* (sections 8.3 and 9.5) by
``views/gen_pll_views.py``. Section 6 lists what they assume of the PLL, and
section 7 what they leave out.

The pins are listed below. The signal pins lie on the bottom edge in the
order of the table, from the left.

==========  ====  =====  =====  ==========================================
Pin         Dir   Width  Layer  Function
==========  ====  =====  =====  ==========================================
``REF``     in    1      M5     reference clock, ``clk_ref``
``DIV``     in    8      M5     divider setting, static, 10 after reset,
                                ``DIV[0]`` on the left
``LOCK``    out   1      M5     output settled, asynchronous
``CLK``     out   1      M5     output clock, ``DIV`` times the reference
``VDDPLL``  pwr          M8     supply at core voltage, from its own bump
``VSSPLL``  gnd          M8     ground, from its own bump
==========  ====  =====  =====  ==========================================

2 Views
=======

The views are generated and are not edited by hand. ``make views`` writes
them again.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``cluster_pll.lef``         outline, pins, supply stripes and obstructions
``cluster_pll_ss.lib``      timing view at SS, 0.63 V, 100 C
``cluster_pll_tt.lib``      timing view at TT, 0.70 V, 25 C
``cluster_pll_ff.lib``      timing view at FF, 0.77 V, 0 C
``cluster_pll.v``           behavioural model for simulation
``cluster_pll_ctrl.sv``     package with which a testbench forces a loss of lock
``cluster_pll.cdl``         LVS stub, a subcircuit with the pins and no devices
==========================  ===================================================

3 Abstract
==========

The macro is of class BLOCK, 30.0 x 30.0 um, with its origin at the lower left
corner. The signal pins are M5 shapes 24 nm wide and 240 nm deep on the bottom
edge, with their centres on the M5 tracks when the macro's x position is a
multiple of 48 nm. Their centres are given below.

=============  ================
Pin            Centre x (um)
=============  ================
``REF``        12.012
``DIV[k]``     12.972 + 0.48 k
``LOCK``       16.812
``CLK``        17.772
=============  ================

``REF`` and ``CLK`` lie at the two ends of the row, 0.96 um from their
neighbours. M1 to M7 are obstructed over the whole macro, except a window of
72 nm round each pin on M5, which is too narrow for another wire. A signal
wire can therefore reach the pins only from below on M5, and no signal wire
can cross the macro.

The supplies are three horizontal stripes each on M8, 1.6 um wide and 29.2 um
long (x from 0.4 to 29.6 um), alternating between the two nets as below. M8
and M9 are not obstructed, so straps of ``VDDPLL`` and ``VSSPLL`` on M9 reach
the stripes through V8 wherever they cross them. The core grid must stay off
the macro on M7 to M9, because M7 is obstructed and a core strap on M8 or M9
would meet the stripes.

==========  ===========================================
Net         Stripes, y (um)
==========  ===========================================
``VDDPLL``  2.2 to 3.8, 11.8 to 13.4, 21.4 to 23.0
``VSSPLL``  7.0 to 8.6, 16.6 to 18.2, 26.2 to 27.8
==========  ===========================================

4 Timing view
=============

The three Liberty files use the operating conditions of the kit's cell
libraries, with times in ns and capacitances in pF. ``VDDPLL`` and ``VSSPLL``
are the cell's power and ground pins. The pin figures are given below, and
they are the same at every corner.

==========  ============================================
Pin         Figures
==========  ============================================
``REF``     clock input, 2 fF, maximum transition 100 ps
``DIV``     input, 1 fF per bit, no arc
``CLK``     output, maximum load 20 fF, no arc
``LOCK``    output, maximum load 10 fF, no arc
==========  ============================================

The constraints create ``clk_core`` on ``CLK``, so no arc from ``REF`` is
needed and ``clk_ref`` ends at the PLL. Because ``CLK`` has no arc, the timer
takes an ideal edge there. ``LOCK`` has no arc either, so the block's
constraints bound its paths to the lock synchronizers and to the catch's set
pin with a maximum delay of one ``clk_core`` period (909 ps) and leave them
out of the hold checks. The
views state no output frequency, so the same views serve both settings.

The PLL draws 3 mA from ``VDDPLL`` whatever the block does, so its power is
stated as leakage on ``VDDPLL``. It is 1.89 mW at SS, 2.10 mW at TT and
2.31 mW at FF.

5 Behavioural model
===================

The model runs in Verilator with ``--timing`` and in the four-state simulator,
with a timescale of 1 ns / 1 ps. ``CLK`` is low until ``REF`` has given two
rising edges. From then on it runs at ``DIV`` times the frequency of ``REF``,
measured over the last reference period, and it keeps running when ``LOCK`` is
0 and when ``REF`` stops. A ``DIV`` of 0 or X gives the reference frequency.

``LOCK`` rises on the 32nd rising edge of ``REF`` after the first edge that
sees the current ``DIV``, provided ``DIV`` lies from 6 to 12. It falls at once
when ``DIV`` changes, and a change that is undone before the next edge also
restarts the count. It never rises with ``DIV`` outside 6 to 12, and it stays
0 while ``DIV`` is X.

A testbench forces a loss of lock by setting ``cluster_pll_ctrl::drop_lock``.
While the bit is 1, ``LOCK`` is 0, and the PLL locks again on the 32nd
reference edge after the bit returns to 0. A pulse of the bit that falls
between two reference edges also restarts the count.

A testbench forces a shorter loss by setting
``cluster_pll_ctrl::lock_glitch``. While it is 1, ``LOCK`` is 0, and the count
goes on, so that ``LOCK`` returns as soon as the bit falls. It stands for a
loss shorter than a reference period, which the lock detector of a real PLL
may give.

The model can also hold ``LOCK`` low for a chosen time from a chosen
moment, so that a testbench can place a loss of any length, down to a
fraction of a ``clk_core`` period, at any phase of the two clocks.

6 Assumptions for the analog team
=================================

The block relies on the behaviour of the PLL listed below. Each item must be
confirmed by the analog team or changed in these views and in the block's
constraints. Section numbers in parentheses refer to the *Kinsale-TSU task
scheduler: datasheet*.

=====================  ======================================================
Item                   Assumption
=====================  ======================================================
Outline                30 x 30 um, class BLOCK, placed unrotated at the
                       spine's centre with its pin edge facing down (9.5).
Pins                   Eleven signal pins on the bottom edge on M5, in the
                       order ``REF``, ``DIV[0]`` to ``DIV[7]``, ``LOCK``,
                       ``CLK`` from the left, at the centres of section 3.
                       Supply stripes on M8, three for each net. The PLL
                       uses M1 to M7 anywhere in its outline and M8 for its
                       stripes alone, and nothing of it reaches M9.
Halo                   6 um on every side, with no cells and no signal wire
                       over it on any layer. The only exception is the M5
                       wires of the PLL's own pins, which cross the lower
                       halo in a corridor that opens only towards the pins.
                       Only ``VDDPLL`` and ``VSSPLL`` straps run over the
                       PLL, and the core grid stops at the halo.
Supply                 Own ``VDDPLL``/``VSSPLL`` pair at core voltage
                       (0.63 to 0.77 V over the corners), drawing 3 mA
                       whatever the block does. Each net has one dedicated
                       bump over the upper half of the PLL, on the PLL's own
                       M9 straps, which land on the M8 stripes. The static
                       drop is at most 2%, which allows 4.7 ohm from each
                       bump to the pins (10.2). ``VSSPLL`` is not joined to
                       ``VSS`` in the block.
Reference              ``REF`` is ``clk_ref`` at 100 MHz, with an edge of at
                       most 100 ps (10 to 90%) at the pin, which the timing
                       view enforces.
Output frequency       ``CLK`` is ``DIV`` times ``REF``, with a 50% duty
                       cycle, on which the constraints and the pulse-width
                       checks rely. The constraints take a period of
                       909 ps, that of ``DIV`` 11, for both settings.
Divider                ``DIV`` is static. It comes from the PLL_DIV
                       register, which is 10 after reset and is written
                       only while ENABLE is 0, so it changes only while the
                       core is held. The model locks at ``DIV`` 6 to 12.
                       The working settings are 10 (1.0 GHz) and 11
                       (1.1 GHz, see the next row), which software writes
                       before it sets ENABLE.
1.1 GHz setting        The PLL locks at ``DIV`` 11, giving 1.1 GHz from
                       the 100 MHz reference, and keeps its peak period
                       jitter within 15 ps there. The statement of work
                       gives the PLL as a x10 output, so ``DIV`` 11 is an
                       assumption of this design, and the analog team must
                       confirm both its lock and its jitter. Until then,
                       1.0 GHz at ``DIV`` 10 is the setting that rests on
                       the statement of work alone (7.1).
Lock indication        ``LOCK`` is asynchronous. Inside the block it sets a
                       catch flop asynchronously and is synchronized on
                       both clocks. It falls within one
                       ``REF`` period of a change of ``DIV`` and whenever
                       ``CLK`` leaves its frequency and jitter figures, and
                       it rises only once ``CLK`` is within them. It does
                       not chatter. Its edges take at most 80 ps (10 to
                       90%) into its load. A write of ENABLE can take
                       effect on the third ``REF`` edge after the write of
                       ``DIV``, and a fall within one period is the latest
                       that the block's synchronizer passes in time to
                       refuse it. An ENABLE accepted while the PLL is
                       unlocked would set LOCK_LOST (7.2, 7.3.2).
Shortest loss          Every loss of lock holds ``LOCK`` low for at least
                       0.2 ns at the pin, measured at half the supply. The
                       block catches every such loss while it is enabled,
                       and a shorter one may pass unseen (7.3.2).
Output while unlocked  ``CLK`` runs from shortly after ``REF`` starts and
                       keeps running while ``LOCK`` is 0, after a change of
                       ``DIV`` included, with no pulse shorter than those of
                       ``DIV`` times the reference. The block clears its
                       ports and its core on ``clk_core`` edges, during
                       ``rst_n`` and after a loss of lock alike, so it needs
                       those edges.
Lock time              Any lock time works, because software polls ``LOCK``
                       and no core flop leaves reset before the synchronized
                       ``LOCK`` is 1. The model locks in 32 reference cycles
                       to keep simulations short.
Jitter                 Peak period jitter of ``CLK`` at most 15 ps at
                       ``DIV`` 10 and, to be confirmed, at ``DIV`` 11. This
                       is the PLL's share of the 30 ps setup uncertainty of
                       ``clk_core``.
Load on ``CLK``        At most 20 fF, which is the root clock mux input and
                       the wire across the halo. The edge into that load is
                       at most 30 ps (10 to 90%).
Load on ``LOCK``       At most 10 fF, which is the catch's set gate on a
                       short stub beside the pin, with no buffer before
                       it, and the path on to the lock synchronizers.
=====================  ======================================================

7 What the views leave out
==========================

The views give the outline, the pins, the static figures and the behaviour
of section 5, and nothing more. The following are not modelled, and no
result of the block covers them.

* Jitter and phase noise. The timing view takes an ideal edge at ``CLK``,
  and the 15 ps of jitter enter only as part of the clock uncertainty in the
  constraints.
* The phase of ``CLK`` against ``REF``. There is no arc from ``REF``, and the
  constraints treat ``clk_ref`` and ``clk_core`` as asynchronous.
* Analog behaviour. The model moves to a new frequency at the next reference
  period, with no ramp, overshoot or cycle slip, and its ``LOCK`` is a count
  of reference edges.
* Power-up and supply sequencing. The model runs as soon as ``REF`` runs,
  whatever ``VDDPLL`` does, and no view ties ``LOCK`` to the supply.
* Supply current other than the constant 3 mA, which the timing view states
  as leakage. No transient current and no sensitivity to supply noise are
  modelled.
* Layout. The block's GDS holds an empty cell for the PLL and the LVS stub
  has no devices, so the block's DRC and LVS do not look inside it. The
  abstract gives no antenna figures for the pins.
* Test. Scan bypasses the PLL (7.1), so no test of the block covers it.
