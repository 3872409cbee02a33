..
   ==========================================================================
   integration.rst            Notes for chip integration
   ==========================================================================

================================
Kinsale-TSU integration notes
================================

1 The block
===========

Kinsale-TSU is delivered as one hard macro, ``kinsale_tsu``, with eight
hardened banks, eighteen SRAM macros and the cluster PLL inside. It runs its
own 1.0 GHz ``clk_core`` from the PLL and needs only ``clk_ref``, ``rst_n``
and its supplies to start. Its main figures are listed below. Section numbers
in parentheses refer to the *Kinsale-TSU task scheduler: datasheet*.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Outline                     about 264.4 x 412.8 um, an estimate until the
                            first synthesis (9.3)
Pins                        bottom edge, and the cluster and provide links on
                            the side edges beside their banks (9.2)
Routing                     M1 to M7 inside, M8 and M9 carry power
Core supply                 ``VDD``, ``VSS`` at 0.7 V nominal
PLL supply                  ``VDDPLL``, ``VSSPLL`` at core voltage, 3 mA
Clocks in                   ``clk_ref`` 100 MHz, ``clk_test`` 100 MHz in scan
Clock out                   ``clk_core_out``, 1.0 GHz, for the link flops
==========================  ==================================================

2 Bumps and supplies
====================

The core supply comes from core bumps on a regular array over the block. They
land on the block's ``VDD`` and ``VSS`` straps on M9, which run over the whole
block except the PLL and its halo. The block's own drop is budgeted at 2.0% in
the top grid and 0.5% in a bank (10.2). The drop from the package to the bumps
is the chip's.

The PLL has one dedicated ``VDDPLL``/``VSSPLL`` bump pair beside it, at the
spine's centre. These nets reach the PLL's pins through their own straps and
connect to nothing else in the block, and the chip must not join them to the
core supply on the die.

3 Clocks and the link flops
===========================

The PLL multiplies ``clk_ref`` to give ``clk_core``, so the chip feeds the
block only ``clk_ref``. ``clk_ref`` also clocks the register port, and the
control processor's register flops must run on it.

The flops outside the block that drive or capture the declaration, cluster
and provide links must be clocked from ``clk_core_out``. It is taken from the
``clk_core`` tree at the mean latency of the block's registers (7.4), so its
edge stands for the clock at the block's link registers, and the port budgets
of the datasheet's port table apply to it. For an input, the delay of the
chip's distribution of ``clk_core_out`` to the outside flop, that flop's
clock-to-output delay and the wire must fit within the input budget. For an
output, the wire and the outside flop's setup, less the distribution delay,
must fit within the output budget. The distribution delay works against hold
at the outside capture flops, so it must stay below the block's shortest
output delay plus the wire.

In scan shift, ``clk_core_out`` carries ``clk_test``.

4 Start-up
==========

The block starts with its core held. Software brings it up through the
register port in the order below.

1. Start ``clk_ref`` and hold ``rst_n`` low for at least two ``clk_ref``
   cycles. Release ``rst_n``. The register port serves requests two
   ``clk_ref`` edges later, and ID reads ``0x4B545355``.
2. While ENABLE is 0, write PLL_DIV if a divider other than 10 is wanted
   (section 5), and write RANGE0 to RANGE3 for the counted events.
3. Poll STATUS until LOCK reads 1.
4. Make sure that no provide from before the last core reset can still reach
   the block, by draining or resetting the clusters. Clusters that leave reset
   together with the block have nothing to drain.
5. Write CONTROL with ENABLE set to 1.
6. Poll STATUS until CORE_RUNNING reads 1. The event file is cleared in 128
   ``clk_core`` cycles first, and declarations are accepted from then on.
7. Write 1 to STATUS bit 8 to clear CORE_RESET_SEEN, so that it shows the
   next core reset. The bit stays set while the core is in reset.

Core registers (the counters and WQ_HIGH_WATER) are accessed only while
CORE_RUNNING reads 1, because an access made while the core is held can block
the register port until ``rst_n`` (*Kinsale-TSU ports and registers*, section
6.1).

5 PLL programming
=================

The divider is written only while ENABLE is 0, and a write with ENABLE at 1 is
ignored. ``clk_core`` is DIV times ``clk_ref``. The block is timed at 1.0 GHz,
so DIV 10 is the working setting and DIV 6 to 9 run it slower. DIV 11 and 12
lock in the PLL model but put ``clk_core`` above the timed frequency, and a
DIV outside 6 to 12 never locks.

To change the divider of a running block, write CONTROL with ENABLE 0, which
resets the core (7.6), then write PLL_DIV. LOCK falls as soon as the divider
changes and rises when the PLL has locked again, 32 ``clk_ref`` cycles later
in the model. Continue from step 3 of section 4. A divider that never locks is
mended by writing a valid one, since ENABLE is 0 throughout.

6 Loss of lock
==============

When the PLL loses lock, the block closes its ports, clears ENABLE and resets
its core (7.6). Every queued task and the whole state of the events are lost,
and CORE_RESET_SEEN is set. Tasks already dispatched may still be running in
the clusters. While LOCK is 0, ``provN_ready`` is low and their provides wait.
Once LOCK is 1 again, provides are accepted and dropped while ENABLE is 0.

Software recovers in the order below.

1. Stop issuing declarations, and do not access core registers.
2. Poll STATUS until LOCK reads 1. If it does not return, write a valid
   PLL_DIV. If CONTROL still shows ENABLE at 1 while CORE_RUNNING is 0, the
   loss was too short for the ``clk_ref`` side to see, and ENABLE must be
   written to 0 first.
3. Let the clusters finish and drain their provides, or reset them.
4. Set ENABLE, poll CORE_RUNNING and clear CORE_RESET_SEEN, as in steps 5
   to 7 of section 4.
5. Declare again every task that had not provided all of its provisions. The
   event file was cleared, so the new declarations depend on no provide from
   before the reset.

7 Scan
======

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted by ``clk_test`` at up to 100 MHz while ``scan_en`` is 1. Each bank
has four chains of its own, and the top stitches them with its own flops into
the eight chains. Each chain holds the four chains of one bank (4,571 flops)
and 586 of the top's own flops, 5,157 flops in all (5,158 on chain 7), so a
load takes about 52 us. The ASAP7 scan flop has only an inverted output, so
chains 0 to 6 deliver their input inverted and chain 7 delivers it true.

``test_mode`` is held at 1 for the whole test. It makes both clock roots
select ``clk_test``, bypasses the PLL, holds both reset synchronizers in reset
and takes the logic's reset from ``rst_n`` directly. ``rst_n`` stays high
during shift and capture unless reset is under test. The stages of the reset
and lock synchronizers and the first stage of every other synchronizer are
not scanned. The PLL and the SRAM macros are not tested by scan.

To leave test mode, lower ``rst_n`` while ``test_mode`` is still 1, give at
least two ``clk_test`` cycles, then set ``test_mode`` to 0 and continue with
section 4 from step 1. A bank registers its reset and link inputs, so its
dispatch valid, which may hold shift data, clears only on the second edge
after ``rst_n`` falls. With fewer edges a ``dispN_valid`` can be high in the
first functional cycle. Shift data left in ENABLE and in the other core flops
is cleared before any port opens.

8 Hand-off views
================

The views below are collected by the Makefile's ``handoff`` target into
``build/handoff/``, one folder for each level and macro, with a manifest
of sizes, checksums and the commit. ``make`` builds both levels and then
runs ``handoff``.

==============  ==============================================  ================
View            Content                                         Corners, modes
==============  ==============================================  ================
GDS             layout of the block with banks and macros, and
                of ``sched_bank``
LEF             abstracts of the block and of ``sched_bank``,
                with pins, obstructions and power pins
Liberty         timing models of the block and of               SS, TT, FF
                ``sched_bank`` at their ports
Netlist         Verilog of the top and of ``sched_bank``
SPEF            parasitics of the top and of ``sched_bank``     SS, TT, FF
SDC             constraints of both levels at their ports       ``func``,
                                                                ``shift``
PLL views       abstract, timing, model and LVS stub of
                ``cluster_pll``
Event file      abstract, timing and model of
                ``sram_1r1w_128x64``
==============  ==============================================  ================

Each view is written in a session of its own for each corner, with that
corner's libraries alone, from constraints without their driving cell. The
block's clocks start inside it, so its model holds the ``clk_ref`` arcs as
the timing tool writes them, and arcs of the ``clk_core`` ports against
``clk_core_out``, on which the integration creates ``clk_core``. Those arcs
are measured from the port slacks with a delay of 0 at each port, over six
input slews and six output loads. The shift arcs, all against
``clk_test``, hold while ``test_mode`` is 1, and the functional arcs while
it is 0. The SDC files source the helper procedures of the sign-off
command's installation, which the integration needs beside them.

Flat timing of the chip reads the top's netlist and SPEF with each bank's
netlist and SPEF under its instance (``u_bank0`` to ``u_bank7``).

9 PLL assumptions
=================

The PLL views rest on the assumptions below, which the analog team is asked
to confirm.

* The macro is 30 x 30 um, with ``REF``, ``CLK``, ``LOCK``, ``DIV[7:0]``,
  ``VDDPLL`` and ``VSSPLL`` on one edge.
* ``CLK`` is ``DIV`` times ``REF`` (100 MHz). ``DIV`` is static while the core
  runs and is 10 after reset.
* ``CLK`` keeps running while ``LOCK`` is low, after a change of ``DIV``
  included. The block's resets need clock edges while lock is lost.
* ``LOCK`` is asynchronous and is synchronized inside the block. The models
  assume lock 32 ``REF`` cycles after ``DIV`` settles, for ``DIV`` from 6 to 12.
* Jitter is at most 15 ps, the share of the 30 ps setup uncertainty.
* ``VDDPLL`` is at core voltage and draws 3 mA, with at most 2.0% of drop
  inside the block.
* The 6 um halo around the macro holds no cells and no wire of the block's
  signals or core supply.
