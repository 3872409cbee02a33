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
own ``clk_core`` from the PLL, at 1.0 or 1.1 GHz, and needs only
``clk_ref``, ``rst_n`` and its supplies to start. Its main figures are listed
below. Section numbers in parentheses refer to the *Kinsale-TSU task
scheduler: datasheet*.

The block comes in two configurations (6.1.1). The released one, q24, has 24
queues per bank and is the macro ``kinsale_tsu``. The derivative, q32, has
32 and is the macro ``kinsale_tsu_q32`` with eight ``sched_bank_q32``. Both
are the same in every row of the table but the outline and the banks' size,
and section 13 gives what the derivative changes.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Outline                     288.576 x 444.96 um in q24 and 330.048 x
                            444.96 um in q32, class BLOCK (9.3)
Banks                       eight of 100.224 x 103.68 um in q24 and
                            120.96 x 103.68 um in q32, in four mirrored
                            pairs beside the spine (9.1, 9.3)
Pins                        bottom edge, and the cluster and provide links on
                            the side edges beside their banks (section 2)
Routing                     M1 to M7 inside, M8 and M9 carry power, and every
                            layer is closed to the chip over the outline
Core supply                 ``VDD``, ``VSS`` at 0.7 V nominal
PLL supply                  ``VDDPLL``, ``VSSPLL`` at core voltage, 3 mA
Clocks in                   ``clk_ref`` 100 MHz, ``clk_test`` 100 MHz in scan
Core clock                  ``clk_core`` at 1.0 GHz (DIV 10) or 1.1 GHz
                            (DIV 11), constrained at 909 ps (section 8)
Clock out                   ``clk_core_out``, at the ``clk_core`` frequency,
                            for the link flops
==========================  ==================================================

2 Pins
======

The signal pins sit on three edges as listed below, and the top edge carries
none. Pins on the bottom edge are on M5 and pins on the side edges on M4. The
block's LEF gives the position of every pin. Positions along the bottom
edge are those of q24. In q32 the bottom-edge pins stand under the spine
in the same way, and the bands along the side edges are the same, since the
banks keep their height.

==============  ==============================================================
Edge            Pins
==============  ==============================================================
Bottom          ``decl_*``, ``reg_*``, ``clk_ref``, ``clk_test``,
                ``clk_core_out``, ``rst_n``, ``test_mode``, ``scan_en``,
                ``scan_in``, ``scan_out`` (267 pins), under the spine between
                x = 110.892 and 177.708 um
Left            ``dispN_*`` and ``provN_*`` for N = 0, 2, 4, 6, beside bank N
Right           ``dispN_*`` and ``provN_*`` for N = 1, 3, 5, 7, beside bank N
==============  ==============================================================

Each cluster's 82 dispatch pins may lie anywhere along its bank's height. Its
16 provide pins lie in the middle third of that height, at least 34 um from
either channel, so that the provide link crosses over the bank to the spine
(9.2). The bands that follow from the bank rows are given below, in um from
the block's lower edge. Each row holds an even bank on the left and the next
odd bank on the right.

=========  ==================  ==================  ==================
Banks      Bank                ``dispN_*``         ``provN_*``
=========  ==================  ==================  ==================
0, 1       2.16 to 105.84      3.16 to 104.84      37.72 to 70.28
2, 3       114.48 to 218.16    115.48 to 217.16    150.04 to 182.60
4, 5       226.80 to 330.48    227.80 to 329.48    262.36 to 294.92
6, 7       339.12 to 442.80    340.12 to 441.80    374.68 to 407.24
=========  ==================  ==================  ==================

3 Keep-outs and routing over the block
======================================

The block's LEF obstructs every layer from M1 to M9 over the whole outline,
so the chip routes no wire over the block and reaches it only at its pins and
bumps. Inside, the areas below are reserved, and the block's own checks hold
them.

* The PLL sits at the spine's centre, with its lower left corner at (127.44,
  207.36) um in q24, inside a halo of 6 um on every side. The halo holds no
  cells and no signal wire on any layer, except the M5 wires to the PLL's own
  pins, which cross the lower halo in a corridor that opens only towards the
  pins. Only the PLL's own supply straps run over it (9.5). The chip places
  nothing over the PLL and its halo either, and no bump there but the PLL's
  own pair.
* The channels between the bank rows are plain, with no cells in them, and
  8.64 um wide against the limit of 10 um.
* Every third M6 track over each bank belongs to the top, 455 tracks of the
  64 nm M6 grid across each bank's 103.68 um height (9.4). They give the
  provide links their shortest route from the side edge to the spine.

4 Bumps and supplies
====================

The core supply comes from ``VDD`` and ``VSS`` bumps on one regular array of
30.24 um over the block. ``VDD`` stands where the row and column numbers add
up to an even number and ``VSS`` where they add up to an odd one, so each
rail has a bump every 42.8 um diagonally. No core bump stands over the PLL or
its halo. The LEF gives each bump as a 16 um pin on an M9 strap of its net,
119 in all in q24 (62 ``VDD``, 57 ``VSS``). From the bumps, the block's M9
and M8 straps feed the top's grid and, through M7, each bank's own grid,
which ends at M6.

The PLL has one dedicated ``VDDPLL`` and one ``VSSPLL`` bump, each a 4 um pin
on the PLL's own M9 straps over the upper half of the PLL, centred at
(143.84, 228.36) um for ``VDDPLL`` and (136.64, 233.16) um for ``VSSPLL``
in q24, and q32's LEF gives its own. These nets reach the PLL's pins through
their own straps and connect to nothing else in the block, and the chip
must not join them to the core supply on the die.

The static drop limits count from the bumps. The 2.5% of each core rail is
shared out as 2.0% in the top grid and 0.5% in a bank, because the drops of
the two levels add, and ``VDDPLL`` and ``VSSPLL`` may drop 2.0% from their
bumps to the PLL (10.2). The drop from the package to the bumps is the
chip's, on top of these.

5 Clocks and the link flops
===========================

The PLL multiplies ``clk_ref`` to give ``clk_core``, so the chip feeds the
block only ``clk_ref``. ``clk_ref`` also clocks the register port, and the
control processor's register flops must run on it.

The flops outside the block that drive or capture the declaration, cluster
and provide links must be clocked from ``clk_core_out``. It is taken from the
``clk_core`` tree at the mean latency of the block's registers (7.4), so its
edge stands for the clock at the block's link registers, and the port budgets
of the datasheet's port table (2) apply to it. For an input, the delay of the
chip's distribution of ``clk_core_out`` to the outside flop, that flop's
clock-to-output delay and the wire must fit within the input budget. For an
output, the wire and the outside flop's setup, less the distribution delay,
must fit within the output budget. The distribution delay works against hold
at the outside capture flops, so it must stay below the block's shortest
output delay plus the wire. The budgets are times rather than shares of the
period, so they are the same at 1.0 and 1.1 GHz.

In scan shift, ``clk_core_out`` carries ``clk_test``.

6 Timing budgets
================

The port budgets of the datasheet's port table (2) are the chip's share of
each link, and the rest of the period is the block's. Inside the block, every
path between a bank and the top is shared out at the bank's port, as derived
in the datasheet (6.8). Those shares are repeated below with the worst slack
met against them, so that a team that times the chip flat can see how much
of each share is used. The shares are the same in q32 (section 13.2). Times
are in ps. The slack is the worst of the paths through the group's ports
inside the routed q24 bank of run bank_20, with ``clk_core`` at 909 ps,
setup at SS and hold at FF in the functional mode, with 5% OCV
(``scripts/port_slacks.tcl`` on the bank's netlist and extracted
parasitics, without the driver that the bank's timing views also leave
out).

======================================  ============  ============  ==============================
Bank port group                         Outside bank  Inside bank   Worst slack met
======================================  ============  ============  ==============================
``disp_*``                              450           429           +96.1 / +22.5
``append_valid``, ``append_word``       550           329           +89.2 / +0.0
``bcast_*``                             550           329           +51.6 / +18.8
``core_reset``                          550           329           +147.7 / +10.0
``link_open``                           550           329           +88.4 / +31.7
``dequeue_*``                           550           329           +103.1 / +47.0
``append_credit``                       550           329           +100.2 / +64.9
``test_mode``                           not timed     not timed     not timed
``scan_*``                              550           329, in       +73.9 / +28.4
                                                      ``shift``
                                                      9,420
======================================  ============  ============  ==============================

At the top, setup from the block's ``scan_in`` pins is not timed in the
functional mode, where ``scan_en`` holds every scan flop on its D input
(datasheet, 6.8). Their hold is timed in both modes.

7 Start-up
==========

The block starts with its core held. Software brings it up through the
register port in the order below.

1. Start ``clk_ref`` and hold ``rst_n`` low for at least two ``clk_ref``
   cycles. Release ``rst_n``. The register port serves requests two
   ``clk_ref`` edges later, and ID reads ``0x4B545355``.
2. While ENABLE is 0, write PLL_DIV with 11 to run at 1.1 GHz, or leave it
   at 10 for 1.0 GHz (section 8), and write RANGE0 to RANGE3 for the
   counted events.
3. Poll STATUS until LOCK reads 1.
4. Make sure that no provide from before the last core reset can still reach
   the block, by draining or resetting the clusters. Clusters that leave reset
   together with the block have nothing to drain.
5. Write CONTROL with ENABLE set to 1.
6. Poll STATUS until CORE_RUNNING reads 1. The event file is cleared in 128
   ``clk_core`` cycles first, and declarations are accepted from then on. If
   CONTROL reads ENABLE 0 instead, a loss of lock has cleared it and set
   LOCK_LOST, and software continues from step 3.
7. Write 0x300 to STATUS to clear CORE_RESET_SEEN (bit 8) and LOCK_LOST
   (bit 9), so that they show the next core reset and the next loss of
   lock. Each bit stays set while its cause holds.

The link outputs are cleared on ``clk_core`` edges, because the port
registers and their qualifiers have no asynchronous reset in functional
operation. After power-up they are therefore undefined until the PLL has
given ``clk_core`` for a few cycles with ``rst_n`` low or the core held, and
the chip must keep the clusters and the control processor from acting on
them until then.

Core registers (the counters and WQ_HIGH_WATER) are accessed only while
CORE_RUNNING reads 1, because an access made while the core is held can block
the register port until ``rst_n`` (*Kinsale-TSU ports and registers*, section
6.1). A loss of lock can still meet an access in flight, which section 9
covers.

8 PLL programming
=================

The divider is written only while ENABLE is 0, and a write with ENABLE at 1 is
ignored. ``clk_core`` is DIV times ``clk_ref``. The block is constrained and
signed off with a ``clk_core`` period of 909 ps, so it runs at 1.1 GHz with
DIV 11 or at 1.0 GHz with DIV 10, the reset value. DIV 6 to 9 run it slower.
DIV 12 locks in the PLL model but puts ``clk_core`` above the timed
frequency, and a DIV outside 6 to 12 never locks. The setting is chosen at
start-up (section 7, step 2), before ENABLE is set.

To change the divider of a running block, write CONTROL with ENABLE 0, which
resets the core (7.6), then write PLL_DIV. LOCK falls within one ``clk_ref``
cycle of the divider change (at once in the model) and rises when the PLL
has locked again, 32 ``clk_ref`` cycles later in the model. LOCK reaches
STATUS through a two-stage synchronizer, so the first STATUS read after the
PLL_DIV write can still show the old lock
(*Kinsale-TSU ports and registers*, section 6). Software lets four ``clk_ref``
cycles pass after the write is acknowledged before it polls, and then
continues from step 3 of section 7. A divider that never locks is mended by
writing a valid one, since ENABLE is 0 throughout. The loss of lock that
follows the divider change sets nothing, because ENABLE is 0 and the lock
catch is not armed (7.3.2).

What the block assumes of the PLL, and what the PLL's views leave out, is
listed in *Kinsale-TSU cluster PLL: views* (sections 6 and 7).

9 Loss of lock
==============

While ENABLE is 1, every loss of lock at least 0.2 ns long at the PLL's
``LOCK`` pin makes the block close its ports, reset its core, clear ENABLE
and set both CORE_RESET_SEEN and LOCK_LOST (STATUS bit 9), whether or not
LOCK shows the loss (7.3.2). Every queued task and the whole state of the
events are lost. LOCK_LOST lets software tell a reset by a loss of lock
from one by its own write of ENABLE 0. Two cases can leave it clear. A loss
that falls within 0.909 ns before a write of ENABLE 0 takes effect meets
the write, and a loss shorter than 0.2 ns may reset the core without it
(*Kinsale-TSU ports and registers*, section 7.3). A loss while ENABLE is 0,
such as the one after a PLL_DIV write, sets nothing when software sets
ENABLE only after LOCK reads 1 (section 7, step 3). Tasks already
dispatched may still be running in the clusters. While LOCK is 0,
``provN_ready`` is low and their provides wait. Once LOCK is 1 again,
provides are accepted and dropped while ENABLE is 0.

Software recovers in the order below.

1. Stop issuing declarations, and do not access core registers. A core
   register access in flight at the loss may not be acknowledged, and only
   ``rst_n`` then frees the register port (*Kinsale-TSU ports and
   registers*, section 6.1). Software then restarts from step 1 of
   section 7.
2. Poll STATUS until LOCK reads 1. If it does not return, write a valid
   PLL_DIV.
3. Let the clusters finish and drain their provides, or reset them.
4. Set ENABLE, poll CORE_RUNNING and clear CORE_RESET_SEEN and LOCK_LOST,
   as in steps 5 to 7 of section 7.
5. Declare again every task that had not provided all of its provisions. The
   event file was cleared, so the new declarations depend on no provide from
   before the reset.

9.1 Layout of the lock catch
----------------------------

The lock catch and its set gate stand in the row just below the PLL's halo,
under the ``LOCK`` pin, as the root clock mux stands under ``CLK`` (9.5).
The lock output reaches the set gate on a short stub with no buffer, and
every other load of the lock output is reached through a buffer beside the
gate. The catch's output, not the raw lock output, runs on to its
synchronizer. The shortest loss that is caught, 0.2 ns in the datasheet
(7.3.2), rests on the kit's tables with assumed loads. The table below gives
the figures of the routed top of each configuration, and the shortest loss
summed again with the layout's loads at SS, as
``scripts/lock_catch_timing.tcl`` reads them from the final netlist and
extraction and adds them up (``make top-lock-catch-timing``, which
``make check-targets`` runs against 0.2 ns). The figures are those of
layout top_24 (q24) and of layout top_23_q32 (q32), which release 2.4
keeps. Both sums stay below the 0.2 ns of the datasheet.

==============================================  ====================  ====================
Figure                                          q24                   q32
==============================================  ====================  ====================
Set gate from the ``LOCK`` pin                  7.46 um               7.46 um
Stub routed from the pin                        8.88 um               8.88 um
Cells from the ``LOCK`` pin to the set pin      one ``OR2x2``         one ``OR2x2``
Set pin load                                    1.13 fF               1.13 fF
Inverter output load (D and one repair cell)    6.29 fF               14.21 fF
Gate, fall less rise                            9.5 ps                9.5 ps
Set pin to QN                                   67.3 ps               67.6 ps
Inverter, QN to D                               38.0 ps               58.5 ps
Setup of D                                      33.9 ps               33.9 ps
Shortest loss caught, SS, 5% OCV                156.1 ps              177.9 ps
==============================================  ====================  ====================

At 32 queues the inverter's output net runs 13 fF of wire to a buffer of
the design repair, more than the 5.76 fF that the datasheet's derivation
assumes there, so its last stage is the slower; the sum stays below
0.2 ns.

The other loads of the lock output, the core's lock synchronizer through
its gate and the ``clk_ref`` lock synchronizer by the register port, hang on
``lock_far_buffer``, which is fixed beside the gate. ``make check-targets``
fails when a buffer stands between the pin and the gate, when the gate or
the catch flop stands inside the halo or more than 10 um from the pin, or
when the stub is routed longer than 20 um.

10 Scan
=======

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted by ``clk_test`` at up to 100 MHz while ``scan_en`` is 1. Each bank
has four chains of its own, and the top stitches them with its own flops into
the eight chains. In q24 each chain holds the four chains of one bank
(4,571 flops) and 585 of the top's own flops, 5,156 flops in all (5,159 on
chain 7, which takes the remainder), so a load takes about 52 us. In q32
the bank's chains also hold the registers of its eight added queues.
The ASAP7 scan flop has only an inverted output, so a chain of an odd number
of flops delivers its input inverted and one of an even number delivers it
true (in q24, chains 0 to 6 deliver it true and chain 7 inverted, as the
scan shift simulation of run top_14 measured). These counts are those of
release 2.1. Release 2.2 adds one scanned flop to the top, the second stage
of the lock catch's synchronizer, so one chain holds one flop more and
delivers its input with the other polarity. The top's run record names
that chain.

``test_mode`` is held at 1 for the whole test. It makes both clock roots
select ``clk_test``, bypasses the PLL, holds both reset synchronizers in reset
and takes the logic's reset from ``rst_n`` directly. ``rst_n`` stays high
during shift and capture unless reset is under test. The stages of the reset
and lock synchronizers, the core's run control, ENABLE and the port qualifiers
are not scanned (7.3.1), and neither is the first stage of any other
synchronizer. The lock catch is a state flop with no scan twin and is not
scanned either, and its set gate and inverters are not tested by scan. The
qualifiers are cleared as soon as ``test_mode`` rises, so every link valid
and ready output and ``reg_ack`` stay low for the whole test, and the lock
catch is cleared through its arm at the same moment. The PLL and the SRAM
macros are not tested by scan.

``rst_n`` and ``test_mode`` may fall in any order, or together, and no
``clk_test`` edge is needed between them. The ports stay closed in every
order, because the run control and ENABLE leave test mode in their reset state
and the qualifiers open only one edge after the logic behind each port has
left reset and cleared its port registers (7.3.1). ``clk_test`` is stopped
before ``test_mode`` changes, because the root clock selects are plain AND-OR
gates, which can glitch when their select moves under a running clock. The
block then starts as in section 7 from step 1, and the shift data left in the
``clk_ref`` registers is cleared by that reset.

Where the tester allows it, lowering ``rst_n`` while ``test_mode`` is still 1
and giving two ``clk_test`` edges before ``test_mode`` falls is recommended,
because the port registers are then cleared before the first functional edge
rather than masked. The scan shift simulation runs all three orders.

11 Hand-off views
=================

The views below are collected by the Makefile's ``handoff`` target into
``build/handoff/``, one folder for each level and macro. ``make`` builds both
levels and then runs ``handoff``, which copies the products as they stand and
stops on one that is missing or empty. A manifest lists every file with the
layout run that made it (named as in the run table of ``runs/``), its size
and its checksum, and names the commit from which they were built. A file
``NOTES`` beside it states the clock grade (section 8). The SDC and Liberty
files of both configurations are made with a ``clk_core`` period of 909 ps,
and with ``clk_ref`` at 10 ns in both configurations (see below).

``make CONFIG=q32 handoff`` collects the views of q32 in the same way. Its
two modules are named ``kinsale_tsu_q32`` and ``sched_bank_q32`` from
synthesis on, in every netlist, database, GDS, SPEF and view, so sign-off
judges the files that are handed off and the views of both configurations
can stand in one library. ``make handoff-library-check`` checks both
hand-offs for a clash of macro names and each hand-off for its own names.
Each configuration has its own sign-off and release run
(``runs/release_22.rst``).

==============  ==============================================  ================
View            Content                                         Corners, modes
==============  ==============================================  ================
GDS             layout of the block with its eight banks, and
                of ``sched_bank`` alone. The PLL and the 18
                SRAM macros are empty cells, which take their
                owners' layouts.
LEF             abstract of the block, with its signal pins
                on M4 and M5, its bumps as ``VDD``, ``VSS``,
                ``VDDPLL`` and ``VSSPLL`` pins on M9, and M1
                to M9 obstructed over the outline. Abstract
                of ``sched_bank``, with pins on its two edges,
                ``VDD`` and ``VSS`` pins on its M6 straps, and
                M1 to M6 obstructed but for the top's M6
                tracks.
Liberty         timing models of the block and of               SS, TT, FF
                ``sched_bank`` at their ports
Netlist         routed Verilog of the top, with the banks as
                instances, and of ``sched_bank``
SPEF            parasitics of the top without its banks, and    SS, TT, FF
                of ``sched_bank``
SDC             constraints of each level for both modes, and   ``func``,
                a short file for each mode that sets the mode   ``shift``
                and reads the level's constraints
PLL views       abstract, timing, model and LVS stub of
                ``cluster_pll``
Event file      abstract, timing and model of
                ``sram_1r1w_128x64``
Spare cells     list of each level's spare cells by kind,
                group and place (section 12)
==============  ==============================================  ================

Each Liberty file is written in a session of its own for its corner, with
that corner's libraries alone, from constraints without their driving cell.
The block's clocks start inside it, so its model holds the ``clk_ref`` arcs
as the timing tool writes them, and arcs of the ``clk_core`` ports against
``clk_core_out``, on which the integration creates ``clk_core``. Those arcs
are measured from the port slacks with a delay of 0 at each port, over six
input slews and six output loads. The shift arcs, all against ``clk_test``,
hold while ``test_mode`` is 1, and the functional arcs while it is 0.

Both configurations constrain ``clk_ref`` at its own 10 ns, and sign off
their power on the workload run at DIV 11 on the 100 MHz reference, which
gives ``clk_core`` the constrained 909 ps, because sign-off takes the
activity at the constraint's clock. Until release 2.1 q24 constrained
``clk_ref`` at 9.09 ns and ran its workload at DIV 10 with the reference at
that period.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics, and the corners differ in their cell libraries
alone. An SDC file gives the mode named by the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``) when it is read, and the layout
flow's constraints without it. The SDC files source a file of timing
procedures from the sign-off command's installation, which the integration
needs beside them.

The event file macro's views are the project's own, derived from the kit's
single-port macro, which has a typical corner only, so every timing figure
that involves them is an estimate. The queue macros inside the banks are the
kit's ``fakeram_256x64``, whose views come from the kit and are not part of
the hand-off.

Flat timing of the chip reads the top's netlist and SPEF with each bank's
netlist and SPEF under its instance (``u_bank0`` to ``u_bank7``).

12 Spare cells
==============

Both levels carry spare cells in their base layers, so that a late fix of
the logic can be made by a change of metal and via masks alone. The spares
are placed in groups, each with its own tie cells, on a regular pitch over
every region of rows, and are left unconnected but for their ties.

12.1 Kinds and counts
---------------------

The kinds follow the fixes that this design's logic would need. Most of the
logic is wide AND-OR selection, counters and comparators on registers, so a
fix is usually a gate added or inverted on an enable, a select or a compare,
or a register added to retime a signal. Every spare is RVT, the main Vt.
The gates have x1 drive, as most of the logic does, but for the inverter
and the XOR: ``INVx2`` drives a fix's wire at half the delay of ``INVx1``
for one site more, and ``XOR2x2`` is smaller than ``XOR2x1``. A group holds
the cells below, 15 at the bank and 16 at the top.

========================  =====  ==============================================
Cell                      Count  Fix that it serves
========================  =====  ==============================================
``INVx2``                 2      inversion of an enable or a select, and the
                                 select of the multiplexer below
``BUFx2``                 1      a wire that a fix makes longer, or a load
                                 taken off a net
``NAND2x1``, ``NOR2x1``   2, 2   a term added to or taken from an enable
``AOI21x1``, ``OAI21x1``  1, 1   a term added to a product or a sum
``AO22x1``                1      a two-input multiplexer with the group's
                                 ``INVx2`` on its select, since the kit has no
                                 multiplexer cell
``XOR2x2``                1      a compare bit or an inverted polarity
``SDFHx1``                1      a register of the kind that holds all the
                                 design's state
``DFFASRHQNx1``           1      a register with an asynchronous clear, as in
                                 the port qualifiers
``DFFHQNx1`` (top only)   1      a synchronizer stage, as in the top's
                                 ``clk_ref`` crossings
``TIELOx1``, ``TIEHIx1``  1, 1   the group's own ties
========================  =====  ==============================================

A group takes 1.90 um2 at the bank and 2.19 um2 at the top. Its cells are
set in two rows about the group's centre and then legalized with every
other cell held, so in the layouts a group spans 2 to 12 rows and up to
6.3 um in x.

12.2 Pitch and reach
--------------------

Groups stand on a checkerboard of 18 um: every point within 18 um of a
lattice point, counted as wire runs in x plus y, is served by that point, and
the checkerboard serves the plane with half the groups of a square grid of
the same reach. A lattice point on or near the rows is moved onto them, one
further than 9 um from any row is dropped, and every row site that the
lattice then leaves more than 18 um from a group gets a group of its own, at
the edges of the narrow regions (the bank's east column and the band between
its macros, and the top's side strips). At the top one group more stands at
the mean place of the register port's ``clk_ref`` registers, near the
block's lower edge.

The reach is 22 um: every standard cell has a spare of each kind within
22 um, measured from the cell's centre to the spare cell's own centre in x
plus y, since the cells of a group spread over several rows. The lattice
serves every row site within 18 um of a group's centre, which leaves 4 um
for a spare's place in its group, and the check measures the rest. A fix
then adds at most about 44 um of wire, the way to the spare and back. At
the estimated 0.173 fF/um of the thin layers that is 7.6 fF, or 25 ps at
SS behind a spare ``BUFx2`` or ``INVx2`` (3.3 ps/fF in the kit's SS tables)
and 49 ps behind a x1 gate (6.4 ps/fF). In flat timing of the block at SS
in the functional mode, on the layout of release 1.3 (runs bank_14 and
top_16) with its ``clk_core`` period of 1,000 ps, no endpoint has less than
25 ps of setup slack and 50 have less than 49 ps:

* bit 3 of the declaration stage's ``rename_capacity`` counter (+34.5 ps)
* 17 registers and clock gate enables behind ``disp_ready`` in banks 0, 1,
  3 and 4, 11 of them in bank 4 (+36.1 to +48.7 ps)
* four head registers in each bank, fed from the buffer's ``claim_q``
  (+43.2 to +48.9 ps)

Every endpoint has room for the longest fix wire behind a x2 spare. A fix
through a x1 gate on the paths above needs a spare nearer than the reach
allows for, or must take delay out of the path elsewhere. The count takes
one path to each endpoint (``find_timing_paths -endpoint_path_count 1``)
in the flat design of ``scripts/flat_design.tcl``, with both levels' final
netlists and SS extraction.

==========================  ===========  ===========
Level                       Bank         Top
==========================  ===========  ===========
Groups                      30           129
Spare cells                 450          2,064
Area                        56.9 um2     282.1 um2
Furthest cell from a spare  19.3 um      19.0 um
==========================  ===========  ===========

The figures are those of the layout of release 1.3, from
``scripts/spare_cells.tcl`` on each level's final database, as ``make
check-targets`` runs it. The check failed first on a bank with one group
taken out. The block holds 8 x 450 + 2,064 = 5,664 spare cells.

12.3 How the spares are kept
----------------------------

The spares are added at the start of each level's clock tree step, once the
placement is legal, and before global routing. The other cells are locked
while the spares are legalized near their group's place, so the placement
of the logic does not move. Each spare is then fixed in place and marked to
be left alone, so that no later repair, resizing, buffering or removal
touches it; the spare flops are marked once the tree is built, since the
tree builder stops at a marked flop. Every input, clock pins included, is
tied to the group's ``TIELOx1``, but for the active-low set and clear of
``DFFASRHQNx1``, which are tied to its ``TIEHIx1``. The spares are thus
outside every clock, and their outputs are left open. Each tie net reaches
the spares of its own group alone.

The spare flops are on no scan chain, so a fix that uses one is untested by
scan, and the fix's record must say so. The project's scan chain trace leaves
them out by name (``spare_g*``). Sign-off's logic checks needed no entry for
the spares: equivalence, the RTL check and gate-level simulation passed with
them at both levels. Cells by origin (``scripts/cell_origins.tcl``) count
them as a class of their own.

12.4 Metal-only changes
-----------------------

A functional change in metal alone is made as an ECO on a routed database,
under the statement of work's rule for ECOs. The RTL and scripts of the base
stay as they are, so that ``make`` rebuilds the base's routed database bit for
bit. The ECO is a script on that database, and any change of RTL or testbench
is a patch that ``make`` applies to a copy of the project. The ECO has its own
sign-off configuration with the same limits, a ``[frozen]`` table that keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``, and its own targets.

The flow's ECO method takes the steps below. The base layers, the placement
and every cell's master stay as they are.

1. Synthesis maps the changed cones of the patched RTL onto the spares'
   kinds alone, and each new cell is assigned to a free spare of its kind
   in a nearby group.
2. Each chosen spare's connections to its tie net are cut, and its pins are
   connected to the changed nets.
3. The router draws the new wires on the lower metal layers in a scratch
   copy of the base, in which every other wire of the region is held as a
   special wire, and each base net is reached by a short tap on its nearest
   wire. The new wires are then spliced into the base.
4. Sign-off's DRC checks a draw of windows of the GDS, so a check lists the
   windows that the new wires and vias touch, and fails while one of them
   is in no draw made on the ECO's GDS.

The routed base leaves room for this on the lower metal layers around each
group: within 2 um of every group at least 53% of the M2 tracks and 60% of
the M3 tracks are free (``scripts/spare_room.py`` on the final GDS of both
levels of release 1.3, 0.30 required; it failed first with M2 and M3 drawn
over one group).

The scripts of this method stand at release 1.3's commit 6c31a9f, from which
that release is rebuilt, and are not part of this release's flow.

13 The 32-queue configuration
=============================

q32 is the released design with 32 queues per bank instead of 24 (6.1.1).
The sections above hold for it as they stand, but for the figures marked as
those of q24. Its ports, registers, clocks, port budgets and start-up are
the same. The added queues make each bank wider, and the block with it,
and this section derives both outlines and the partition budgets that
follow. The figures come from the runs bank_q32 and top_q32.

13.1 Outline
------------

The bank keeps its height of 103.68 um and grows in width alone, so the
spine, the PLL's place at its centre, the bottom-edge pins, the plain
channels of 8.64 um and every distance along the spine stay as in q24. The
core grows west in whole steps of 1.728 um, the pitch of a site and of the
M5 and M7 tracks. The queue macros keep their distance of 22 um from the
core's east edge, which faces the spine, so the width added lies between
the cluster link on the west edge and the macros, where the heads sit. The
same scripts place the pins, the spine-facing pins and the top's M6 tracks
as in q24.

The synthesized bank has 24,342 cells and 5,826 registers, and an area of
5,049.8 um2 with its two queue macros of 702.2 um2 each. Its cells take
3,645 um2, 828 um2 more than the 2,817 um2 at 24 queues, and the routed
cells grow in proportion. The width is chosen for the utilization limit
of 52%, counted as cells, spares and macros of the routed bank over its
core, as in the table below.

======================  ================  ===============  ==========  ======================  ===========
Bank                    Die (um)          Core (um)        Core (um2)  Cells and macros (um2)  Utilization
======================  ================  ===============  ==========  ======================  ===========
q24                     100.224 x 103.68  96.768 x 99.36   9,614.9     --                      51.4%
q32, one step narrower  119.232 x 103.68  115.776 x 99.36  11,503.5    6,031.4                 52.4%
q32                     120.96 x 103.68   117.504 x 99.36  11,675.2    6,003.5                 51.4%
======================  ================  ===============  ==========  ======================  ===========

At 119.232 um the routed bank was over the limit, so the outline takes one
more step. The q32 bank is 120.96 x 103.68 um, 20.736 um (12 steps) wider
than in q24, with its core from 1.728 to 119.232 um in x and from 2.16 to
101.52 um in y. The plan had estimated about 700 um2 more cells and a bank
of about 113 x 104 um.

The block's outline follows from the bank's. Across its width each side
holds the core's margin of 1.728 um, the 6.912 um from the core's edge to
the bank and the bank, and the spine of 70.848 um lies between the two
sides. Its height holds four banks, three channels and two margins of
2.16 um. The sums are given below.

=========  ============================================  ===========  ===========
Dimension  Sum for q32 (um)                              q32          q24
=========  ============================================  ===========  ===========
Width      2 x (1.728 + 6.912 + 120.96) + 70.848         330.048 um   288.576 um
Height     4 x 103.68 + 3 x 8.64 + 2 x 2.16              444.96 um    444.96 um
Area                                                     146,858 um2  128,405 um2
=========  ============================================  ===========  ===========

The plan had estimated a block of about 315 x 445 um.

13.2 Partition budgets
----------------------

The bank's ports keep the shares of q24 (6.8), because the banks grow
outward. The spine-facing east edge stays where it was relative to the
spine registers, and the cluster link's west edge stays 8.64 um inside the
block's side edge. What grows is the wire inside the bank between the heads
and its west and east pins, 20.7 um longer, which the bank's own layout
closes (bank_q32 meets setup at 909 ps). The provide links grow as well.
They enter at the block's side edge and cross over their bank on the
reserved M6 tracks to the spine's provide input registers, so each runs
20.736 um more of M6, about 130 um to the spine's edge instead of about
110 um. At about 1 ps/um that takes about 21 ps more of the top's share of
909 - 30 - 450 = 429 ps. The budgets are compared below.

==============================  ====================  ======================  ======================
Path                            Budget (ps)           At 32 queues            Effect
==============================  ====================  ======================  ======================
Bank spine side, outside        550                   unchanged               none
Bank spine side, inside         909 - 30 - 550 = 329  20.7 um more from the   met in the bank's
                                                      heads to the east pins  layout (bank_q32)
Cluster link, outside the bank  450                   unchanged               none
Cluster link, inside the bank   909 - 30 - 450 = 429  20.7 um more from the   met in the bank's
                                                      heads to the west pins  layout (bank_q32)
Provide link, inside the block  909 - 30 - 450 = 429  20.736 um more of M6    about 21 ps more of
                                                                              the top's share
==============================  ====================  ======================  ======================

The cluster link from the bank's west pins to the ``dispN_*`` pins and
every path along the spine keep their length, so the top's 50 ps for the
port buffer and wire of a cluster link (6.8) and the spine paths' 550 ps
are unchanged.
