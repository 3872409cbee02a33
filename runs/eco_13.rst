..
   ==========================================================================
   eco_13.rst                 LOCK_LOST in metal on the base of release 1.2
   ==========================================================================

============================================
eco_13: LOCK_LOST as a metal-only ECO (1.3)
============================================

1 Base
======

The ECO starts from the routed top of release 1.2, rebuilt on this machine
from the sources of commit c269910 with the fix of commit b3026ef, which
changes no netlist or layout. Synthesis and layout are repeatable: the same
netlist and every stage's database byte for byte alone, beside a loaded
machine, at 1 to 8 threads and in a clean environment. The top's netlist is
top_16's (23,536 cells with its 11 macros, 23,525 as sign-off counts them),
and its sign-off figures below equal top_16's record. top_15's 23,609 cells
came from a netlist synthesized on the views of the earlier bank trial
bank_14a, kept by make after the bank was rebuilt, since the bank's views
were no prerequisite of the top's synthesis; they now are, by their sums.
Every stage's sum is recorded in ``base_13_bank.checksums`` and
``base_13_top.checksums`` (``make bank-checksums top-checksums``
``TOP_CHECKSUMS_RECORD=runs/base_13_top.checksums`` names the first stage
that differs).

2 The change
============

The RTL change (``eco/lock_lost_rtl.patch``) brings the core's hold flag
after a loss of lock (``u_clock_reset.lock_lost``) to the reference domain
through a two-flop synchronizer, and adds LOCK_LOST to STATUS bit 9. Its
changed cones, written over the base's own nets in
``eco/lock_lost_cones.sv``, were synthesized onto the spares' kinds alone
(``make eco-cones``): 11 gates. The base nets that they read are found by
``eco/find_nets.py``: registers and hand-placed cells by name, and three
decodes of the register port (an access starting, a local write, the STATUS
address) by their function, evaluated over all values of their registers.
``eco/plan.py`` then takes the three flops from one group beside the
register port and each gate from the group nearest its connections.

===================  ================================================
Spare kind           Used (group)
===================  ================================================
DFFHQNx1             1, synchronizer stage 1 (000)
SDFHx1               1, synchronizer stage 2, scan pins tied (000)
DFFASRHQNx1          1, LOCK_LOST, cleared by test_mode (000)
NAND2x1              3 (000, 000, 039)
INVx2                4 (000, 000, 027, 043)
OAI21x1              2 (027, 039)
AOI21x1              1 (000)
NOR2x1               1 (000)
===================  ================================================

3 Routing
=========

The router had not made a functional ECO here before. Four ways were
tried, each judged by the change of every net's geometry by layer against
the base's DEF.

1. Incremental global route and detailed route on the routed database,
   with the new nets kept to M2-M3 and the nets that lost pins routed anew.
   The router extended the base nets on M4 to M6 (13 nets on M4, 4 on M5,
   1 on M6), rerouted a reference clock leaf on M2 to M5 and moved a
   neighbouring core clock net: the router joins a net wherever its wire is
   nearest, and moves neighbours to make way.
2. The same with every changed net kept to M2-M3. Nets with wire above M3
   were routed anew and lost it, and four neighbours moved (one on M4 and
   M5).
3. Every unchanged net under dont_touch. Neighbours still moved, and the
   base nets were still extended on M4 to M6.
4. A scratch copy from DEF, in which every other wire of the region is held
   as a special wire, every new pin of a base net is reached by a tap net of
   its own that ends on a terminal laid on that net's nearest M2 or M3 wire,
   and the new wires are routed on M2-M3 alone. ``eco/def_routes.py`` cuts
   the tie vias under the used spares' pins (37 vias) and the pieces that
   then lead nowhere, and splices the new wires into the edited base. Only
   the 29 changed nets move, on M1 (via enclosures), V1, M2, V2 and M3.

The fourth way needed four mends, each found in its log (the messages
stand in ``tools/README.rst``). The tie wires of group 000 shut in the A2
pin of its OAI21x1, where the router found no way in, so the plan leaves
out a spare whose pin the router cannot reach and is made again (one
round). A terminal covered by its own net's held wire had no way in
either, so the stretch under each terminal belongs to the tap net. The design read from DEF had no
routing layers, and the first routes climbed to M9 until
``set_routing_layers`` kept them to M2-M3. Tap wires that ran along their
base net's wire were clipped, and a cut that left a via's metal under its
minimum area kept that metal. Seven pieces of ``spare_g000_low`` stay as a
dead branch: an M4 piece with its vias and landings, which served only the
used spares' pins and cannot go without a change on M4. The router's
wiring check counts them as faults; sign-off's routing, DRC and LVS pass.

4 Results
=========

Sign-off of the ECO's configuration (``make eco-signoff``, commit 3da0e01's
configuration, ``--record``) and the project's own checks (``make
eco-checks``, ``make eco-mutants``), beside release 1.2's figures:

==================================  ================  ================
Figure                              top_16 (1.2)      eco_13 (1.3)
==================================  ================  ================
Sign-off                            PASS, 31 checks   PASS, 31 checks
Cells added, removed, resized       --                0, 0, 0
Cells moved                         --                0
Nets rerouted                       --                29
Layers changed                      --                M1 V1 M2 V2 M3
Setup at SS, sign-off               +27.2 ps          +27.5 ps
Hold at FF, sign-off                +12.1 ps          +12.1 ps
Flat setup at SS, ``func``          +34.5 ps          +33.7 ps
Flat hold at FF                     +12.5 ps          +12.5 ps
Flat setup, ``shift``               +853.6 ps         +853.6 ps
Clock insertion, SS                 477.9 ps          477.9 ps
Skew across partitions              39.6 ps           39.6 ps
Forwarded clock, registers' mean    441.0 / 424.7 ps  441.0 / 424.7 ps
Power at TT, workload               63.17 mW          63.17 mW
Static drop VDD / VSS, workload     1.06 / 1.16%      1.06 / 1.16%
Wire length                         313,054 um        313,481 um
Gate simulations                    24 of 24          24 of 24
==================================  ================  ================

Equivalence and the RTL check compare the ECO's netlist with the patched
RTL and its synthesis, and pass. The patched bench passes its twelve runs
in four states and in Verilator, and covers every line and branch. Of
sign-off's 30 mutants, 28 are caught and the same two survive as at 1.2
(proved equal by ``make mutant-proofs``). Of the nine mutants that ``make
eco-mutants`` plants in the changed lines, eight are caught; the missing
clear by ``test_mode`` survives, since the reference reset that follows
every exit from test mode clears the bit as well, and only a scan capture
of the read data would show it, which no bench checks. With the base's
bench the same mutants survive and the check fails. The scan shift through
all eight chains of the ECO's netlist passes in every exit order, as does
the lock-gated reset simulation of the patched copy.

5 Open
======

- The new registers are spare flops on no scan chain, so scan does not test
  them.
- A loss of lock that no ``clk_core`` edge samples neither resets the core
  nor sets LOCK_LOST; a loss within about four ``clk_core`` cycles before a
  write of ENABLE 0 may leave it clear (*Kinsale-TSU ports and registers*,
  section 7.3).
- The dead branch of ``spare_g000_low`` above.
