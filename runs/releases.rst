..
   ==========================================================================
   releases.rst               Releases, their figures and how to rebuild them
   ==========================================================================

====================
Kinsale-TSU releases
====================

Every release of Kinsale-TSU is one commit, from which ``make signoff``
rebuilds every level from nothing, signs it off and writes the
hand-off. A release is rebuilt from a clean checkout with::

  git checkout COMMIT
  make signoff SIGNOFF_FLAGS=--release

The releases are listed below with the records that hold their figures.
Releases 1.0 to 1.3 are signed off at 1.0 GHz. From 2.1 on, a release holds
two configurations, and the derivative's levels are rebuilt and signed off
with ``make signoff-q32 SIGNOFF_FLAGS=--release``.

=======  ===========  =======  ==============  ===================================
Release  Commit       Clock    Layout runs     Records
=======  ===========  =======  ==============  ===================================
1.0      579f6e7      1.0 GHz  bank_11,        ``release.rst``, ``top_10.rst``,
                               top_10          ``measure_10.rst``
1.1      dca10bb      1.0 GHz  bank_13,        ``release_11.rst``, ``bank_12.rst``,
                               top_14          ``bank_13.rst``, ``bank_signoff.rst``,
                                               ``top_11.rst``, ``top_signoff.rst``
1.2      c269910      1.0 GHz  bank_14,        ``release_12.rst``, ``bank_14.rst``,
                               top_16          ``top_15.rst``, ``top_16.rst``
1.3      6c31a9f      1.0 GHz  bank_14,        ``release_13.rst``, ``eco_13.rst``,
                               eco_13          ``base_13_bank.checksums``,
                                               ``base_13_top.checksums``
2.0      3c2839c      1.1 GHz  bank_20,        ``release_20.rst``, ``grade_20.rst``,
                               top_20          ``scan_lock_lost.rst``,
                                               ``base_20_bank.checksums``,
                                               ``base_20_top.checksums``
2.1      ef411f0      1.1 GHz  bank_20,        ``release_21.rst``, ``bank_q32.rst``,
                               top_20;         ``top_q32.rst``, ``bench_q32.rst``,
                               bank_q32,       ``handoff_q32.rst``
                               top_q32d
2.2      9360167      1.1 GHz  bank_20,        ``release_22.rst``, ``top_22.rst``,
                               top_22;         ``bench_22.rst``, ``balance_22.rst``,
                               bank_q32,       ``base_22_top.checksums``
                               top_22_q32
2.3      a172541      1.1 GHz  bank_20,        ``release_23.rst``, ``top_23.rst``,
                               top_23;         ``base_23_top.checksums``,
                               bank_q32,       ``base_23_q32_top.checksums``
                               top_23_q32
=======  ===========  =======  ==============  ===================================

The figures of every release stand side by side in section 9.

1 Release 1.0
=============

Release 1.0 is commit 579f6e7, with the layouts of runs bank_11 and
top_10. Its RTL is the RTL frozen at commit 62b6a35 with one change, the
exit from test mode (commit 01810c4), whose reason stands in the datasheet
(*Kinsale-TSU task scheduler: datasheet*, 8.4). The targets are those of
the statement of work.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone passed all 16
steps in 54 minutes, with SIGNOFF PASS at both levels and no pending row
(``release.rst``, section 1). The same record gives the completion
evidence: flat timing, the PLL in place and lock-gated reset.

Open at 1.0 (``release.rst``, section 4): DRC ran on a share of the
windows (36 of 121 at the bank, 270 of 1,350 at the top), the PLL and the
SRAM macros are black boxes in DRC and LVS, the scan and gate simulations
run without cell delays, and power and drop rest on estimated macro
powers.

Rebuild: ``git checkout 579f6e7``, then ``make signoff
SIGNOFF_FLAGS=--release``.

2 Release 1.1
=============

Release 1.1 is commit dca10bb, with the layouts of runs bank_13 and
top_14. It changes two parts of the RTL, each with its reason in the
datasheet (8.4): a clock gate for each queue macro (commit fe6ca8d) and
one adder for each occupancy counter (commit 9125eb7). The bank gains the
gated queue macros, scan chains in clock order, hold repair by delay cells
and a narrower core (``bank_12.rst``, ``bank_13.rst``), and the top is
synthesized by unit (``top_11.rst``). Design review H1 comes from a
review of these changes.

The release adds three targets to those of the statement of work: at most
200,000 placed cells without spares, at most 100.0 mW at TT on the
workload, and a die below release 1.0's 129,943 um2 (``release_11.rst``,
section 2).

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, in an empty
environment, passed all 16 steps in 60 minutes, with SIGNOFF PASS at both
levels and no pending row. A first release run on commit a465c60 failed
the target checks, since the drop check passed on its bad input, and
dca10bb corrected that input (``release_11.rst``, section 1).

Open at 1.1 (``release_11.rst``, sections 4 and 6): the five DRC draws of
each level took in 68 different windows with cells of the bank's 110,
and 646 of the top's 1,305, the PLL and the SRAM macros are black boxes in DRC
and LVS, the simulations run without cell delays, and the power figure
holds for the workload, on which the queue macros' clock gates stay shut.

Rebuild: ``git checkout dca10bb``, then ``make signoff
SIGNOFF_FLAGS=--release``.

3 Release 1.2
=============

Release 1.2 is commit c269910, with the layouts of runs bank_14 and
top_16. It changes no RTL and no function. It adds spare cells to both
levels (450 in 30 groups in each bank, 2,064 in 129 groups at the top),
in a bank core one step wider (``bank_14.rst``, ``top_15.rst``), and
holds ``disp_ready`` 60 ps inside its share in synthesis and layout. The
scan order after the clock tree keeps each chain's clock domains in their
stitched order (commit 3753200, ``top_16.rst``). Design review J1 to J4
come from a review of the spare cells.

The release keeps every target of 1.0 and 1.1 and adds spare cells of
each kind within 22 um of every standard cell, free room round each
group, power and drop recorded on the busiest queues, and DRC of every
window with cells or its coverage (``release_12.rst``, section 2).

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, in an empty
environment, passed all 16 steps, with SIGNOFF PASS at both levels. A
first release run on commit 2317516 failed sign-off's crossing check and
the top's record (``top_16.rst``). Release 1.2 stays buildable as
released from c269910.

Open at 1.2 (``release_12.rst``, sections 4 and 6): the DRC draws took in
94 of the bank's 113 windows with cells. The count of the top's windows
was left open, since three pairs of its windows fell on one name. The spare flops are on no
scan chain, so a fix that uses one is untested by scan.

Rebuild: ``git checkout c269910``, then ``make signoff
SIGNOFF_FLAGS=--release``.

4 Release 1.3
=============

4.1 Change
----------

Release 1.3 is commit 6c31a9f. It adds one status bit, LOCK_LOST (STATUS
bit 9, write 1 to clear), which tells software that the core was reset by
a loss of lock rather than by its own write of ENABLE. It is made as a
metal-only ECO on the routed base of release 1.2 (``eco_13.rst``). At
6c31a9f the base's RTL, testbench, model and scripts stay as released, so
that make rebuilds the base. The RTL and test changes are patches in
``eco/`` (``eco/lock_lost_rtl.patch``, ``eco/lock_lost_bench.patch``)
that make applies to a copy of the project, and the layout change is a
script on the base's routed database. These files and the ECO's
sign-off configuration below stand in commit 6c31a9f alone, and ``make
signoff`` at that commit rebuilds the base and then the ECO. Design review K1 to K9 come from a review of the change.

The ECO uses 14 of the top's 2,064 spare cells (3 flops, 4 INVx2, 3
NAND2x1, 2 OAI21x1, 1 AOI21x1 and 1 NOR2x1) in groups 000, 027, 039 and
043. No cell is added, removed, moved or resized. It reroutes 29 nets (14
new, 9 base nets that gained pins and 6 that lost them, the tie nets of
the used spares among them) on M1 (via enclosures), V1, M2, V2 and M3.
Every other layer stays as in the base, so five masks change. Its own
sign-off configuration (``signoff/kinsale_tsu_eco.toml``, written by
``eco/eco_config.py``) holds the base's cells, pins, outline and those
layers frozen, and lists the new crossing. The bank does not change.

The base of 1.3 is release 1.2's layout rebuilt on this machine. Every
stage's checksum is recorded (``base_13_bank.checksums``,
``base_13_top.checksums``, ``make bank-checksums top-checksums``), and the
base rebuilds the same alone, beside a loaded machine, at other thread
counts and in a clean environment. The top of run top_15 differed only
because make kept a netlist synthesized on the views of an earlier bank.
The top's synthesis now follows the views' content (commit b3026ef).

4.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 6c31a9f,
in an empty environment, passed all 21 steps, with SIGNOFF PASS for the
bank, the base's top and the ECO's top, every record check within 2%, and
the base's stage checksums equal to the record at every stage
(``release_13.rst``, sections 1 and 2). ``signoff/pending`` held no row.

The following were shown at 1.3:

* The specification, interface, integration notes, PLL views and the
  design review of R1 to R14, S1 to S6, G1, H1, J1 to J4 and K1 to K9,
  each with its fix or the reason for none. Both Murphi models of the
  protocol pass (``make model``).
* RTL freeze at commit 62b6a35, with three changes since (the exit from
  test mode in 1.0, the queue macro clock gate and the occupancy adder in
  1.1), each with its reason in the datasheet (8.4).
* The testbench: all twelve runs pass in four states and in Verilator,
  with 8.00 cycles per eight-event task and 6 cycles from provide to
  dispatch. It catches 30 of 30 mutants at the bank and 28 of 30 at the
  top (all control mutants at both) and covers every line and branch of
  both levels. The two survivors at the top, a forwarding-history entry
  and an event file read whose data no output uses, are proved equal to
  the design at the ports of the declaration stage (``make
  mutant-proofs``, ``tests/cases/mutants/README.rst``).
* The patched bench checks LOCK_LOST in the existing resets, registers
  and testmode runs. It passes all twelve runs in four states and in
  Verilator, covers every line and branch of the patched design, catches
  sign-off's 28 of 30 mutants and 8 of the 9 mutants that ``make
  eco-mutants`` plants in the changed lines. CI at 6c31a9f runs it beside
  the base's bench.
* The ECO: sign-off's frozen check passes (0 cells added, removed,
  resized or moved, 29 nets rerouted, every layer but M1, V1, M2, V2 and
  M3 unchanged). Equivalence and the RTL check of its netlist against the
  patched RTL pass. Flat timing in both modes, the clock targets and the
  drop totals pass (``make eco-checks``), as do the scan shift through
  all eight chains of its netlist and the lock-gated reset simulation of
  the patched copy.
* Reproducible base: synthesis and layout give the same files byte for
  byte on repeated builds and in a clean environment, and ``make
  bank-checksums top-checksums`` names the first stage that differs from
  a record.
* Spare cells at both levels as planned, each kind within 22 um of every
  standard cell (19.3 um at most in the bank, 19.0 um at the top), with
  at least 53% of the M2 and 60% of the M3 tracks free round every group
  (``make check-targets``). The hand-off lists them by kind and place,
  with the ECO's 14 marked.
* Provide links: each enters beside its bank in the middle third of its
  height and crosses the bank on the kept M6 tracks, all 128 of them.
* Scan: shift simulation through all eight chains of the routed top with
  the banks' routed netlists, and the exit from test mode in all three
  orders of ``rst_n`` and ``test_mode`` (``make top-scan-sim``), and the
  bank's four chains alone (``make bank-scan-sim``).
* Lock-gated reset: the core leaves reset only with LOCK synchronized,
  after power-up, a loss of lock and a change of the divider (``make
  lock-reset-sim``).
* Hand-off: ``make handoff`` delivers GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF for each corner and an SDC for each mode of both levels,
  the top's from the ECO's database, with the PLL and event file views,
  each level's list of spare cells, the ECO's notes (patches, spares
  used, layers changed) and a manifest that names the run of each file
  (*Kinsale-TSU integration notes*, section 11).

4.3 Open
--------

The following stayed open at 1.3:

* DRC of every window is not reached. Sign-off's DRC checks a draw of
  windows of 10 um, 36 of the bank's 121 and 261 of the top's 1,305, and
  favours windows with more signal wire, so windows with few wires are
  seldom drawn. The bank's draws (seed 0 of a release run and seeds 16 to
  94) took in 104 of its 113 windows with cells. The 9 left hold at most
  148 um of signal wire each, mostly fill, decap and taps, and each has a
  chance of about 1 to 2% a draw (``release_13.rst``, section 3). At the
  top, seeds 3 and 4 of this release took in 209 of the 402 windows with
  cells (52%), beside the release runs' own draws and seeds 1 and 2 of
  1.2, which were not recounted. Every draw passed with no judged
  violation. On the ECO's GDS, the draw of seed 1 took in all 19 windows
  that its wires touch (``make eco-windows``) and passed. The PLL and the
  SRAM macros are black boxes in DRC and LVS.
* LOCK_LOST's limits (*Kinsale-TSU ports and registers*, 7.3): a loss of
  lock that no ``clk_core`` edge samples neither resets the core nor sets
  the bit, and a loss within about four ``clk_core`` cycles before a write
  of ENABLE 0 may leave it clear (design review K1 and K7). Catching the
  first would need an asynchronous capture of the falling lock, and the
  second a pulse-safe crossing with two more spare flops.
* The ECO's three registers and all spare flops are on no scan chain, so
  scan does not test them. The missing ``test_mode`` clear of LOCK_LOST is
  a mutant that no bench run shows.
* The ECO's cut tie branch in group 000 leaves an M4 piece with its vias
  as dead metal on the tie net, since taking it out would change M4. The
  router's own wiring check counts seven dead ends there, while sign-off's
  routing, DRC and LVS pass.
* A fix through a spare at the full reach adds up to about 25 ps behind a
  x2 spare and 49 ps behind a x1 spare at SS. In the base's flat timing no
  endpoint has less than 25 ps of setup slack and 50 have less than 49
  ps, so a fix there needs a nearer spare or delay taken out elsewhere.
* The reach of the spares that the ECO left free was not measured again.
  Groups 000, 027, 039 and 043 gave up 14 cells, and group 000 has no
  free inverter or NAND2 left, so a fix beside the register port takes
  its spares from the next groups.
* The placed total of 197,583 cells, spares aside, is 3% above the
  statement of work's estimate of about 192,000, with ``QUEUES`` at the
  bottom of its range. The datasheet's bank size section (11) gives the
  measured figures.
* Power and drop rest on the specification's estimates of the SRAM power,
  2.0 mW for each queue macro whether it is used or not, so the busiest
  run adds only the macros' own view's power (0.14 mW a bank). Power and
  drop on the busiest queues were run on the base, not on the ECO.

Rebuild: ``git checkout 6c31a9f``, then ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilds the base and applies the ECO
from that commit's own ``eco/``.

5 Release 2.0
=============

Release 2.0 is commit 3c2839c, with the layouts of runs bank_20 and
top_20. It keeps the function of 1.3 with LOCK_LOST in the RTL, and is
constrained with ``clk_core`` at 909 ps (1.1 GHz), the project's own
constraint, so that one implementation serves 1.0 GHz (PLL at DIV 10) and
1.1 GHz (DIV 11) systems. The specification's limit stays 1.0 ns. The ECO
of 1.3 and its make targets are not part of 2.0.

What changed:

* LOCK_LOST moved from the ECO's patch into the RTL as a scan flop with a
  synchronous reset, on chain 0 with the second stage of its synchronizer
  (``make lock-lost-equiv`` proves the register port equal to 1.3's with
  its patch when ``test_mode`` is 0). The top's scan simulation captures
  it with ``rst_n`` low and high and reads it clear after test mode in all
  three exit orders (``scan_lock_lost.rst``).
* Both levels closed at 909 ps, cause first (``grade_20.rst``): the
  declaration input buffer bound to the port band, the repairs' price of
  period, delay cells on near-failing ends swapped on the routed top,
  SLVT port buffers, the bank's setup repaired without new buffers (to
  stay under 200,000 cells), spare groups held in a placement region, and
  setup from ``scan_in`` false in ``func`` with its structural proof
  (``make scan-enable-check``). Power is signed off with the workload's
  reference at 9.09 ns, and ``clk_ref`` is constrained at that period.
* The documents state both clock settings, the partition budgets at 909
  ps, the PLL's lock and jitter at DIV 11 as assumptions for the analog
  team, and design review rows L1 to L7; the README became short.

How it was signed off, and its figures: ``release_20.rst`` and section 7.
Open items: the README's status.

Rebuild: ``git checkout 3c2839c``, then ``make signoff
SIGNOFF_FLAGS=--release``.

6 Release 2.1
=============

Release 2.1 is commit ef411f0. It keeps release 2.0's design, layouts and
figures as the released configuration, whose stage sums at ef411f0 equal
2.0's, and adds the 32-queue configuration of the same RTL, with the
levels ``sched_bank_q32`` and ``kinsale_tsu_q32`` (runs bank_q32 and
top_q32d).

What changed:

* The queue count stands in one configuration package (``rtl/config/``),
  which the RTL, the testbench and the flow read; ``make CONFIG=q32``
  builds the derivative in folders, records and a hand-off of its own,
  whose macros are renamed so that both configurations stand in one
  library (``handoff_q32.rst``).
* The testbench takes the divider as ``+pll_div`` and runs the workload,
  latency, registers and resets at DIV 11 on the 100 MHz reference; a new
  eventfile section catches a mutant that survived at 32 queues
  (``bench_q32.rst``).
* The derivative's outline: banks of 120.96 x 103.68 um at 51.4%, a block
  of 330.048 x 444.96 um (``bank_q32.rst``). Its routed repair times both
  modes in one session, and its top's clock is balanced against the
  block's mean arrival for flat timing (``top_q32.rst``).
* The scan enable check follows the kit's clock inverters, which the
  derivative's repair used on its scan enable tree.

How it was signed off: ``release_21.rst``. Figures: the README, which sets
both configurations side by side. Open items: the README's status.

Rebuild: ``git checkout ef411f0``, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make signoff-q32 SIGNOFF_FLAGS=--release``.

7 Release 2.2
=============

Release 2.2 is commit 9360167. It catches every loss of lock of 0.2 ns or
more while ENABLE is 1 in both configurations, through a lock catch beside
the PLL (datasheet, section 7.3.2), and rebuilds both tops on 2.1's banks
and outlines (runs top_22 and top_22_q32).

What changed:

* The lock catch in the RTL of the clock and reset logic, its testbench
  cases at DIV 10 and DIV 11 in both configurations, its proof against
  2.1 outside the catch, and its place under the PLL's LOCK pin with a
  stub of no buffer (``bench_22.rst``, ``top_22.rst``).
* The derivative's modules carry their hand-off names from synthesis on,
  and the top's GDS draws each kit cell once (``handoff_q32.rst``).
* The testbench checks the latency bound of a queue head in every run of
  ``make bench``.
* The released top takes the derivative's flow: ``clk_ref`` at 10 ns,
  power at DIV 11, and the routed repair of both modes in one session.

How it was signed off: ``release_22.rst``. Figures: the README, beside
2.1's. Open items: the README's status. Releases 1.0 to 2.1 now fail the
lock check on the derivative's limits files, which gained die goals in
2.2; their other checks stand as recorded.

Rebuild: ``git checkout 9360167``, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make signoff-q32 SIGNOFF_FLAGS=--release``;
the tops' stage sums are compared with ``base_22_top.checksums`` from the
commit that adds it on.

8 Release 2.3
=============

Release 2.3 is commit a172541, the sign-off record added to a4e03aa,
whose release runs it rests on. It mends three faults of 2.2 in both
configurations and lays both tops out anew on 2.2's banks and outlines
(runs top_23 and top_23_q32).

What changed:

* A task with no wait and a hint for the bank of the placement in A0 no
  longer waits a cycle: the occupancy unit offers that bank's second
  lowest empty queue while A0 holds a placement into its lowest. The hints
  run, and the appends run of sign-off, check ten hinted declarations on
  ten consecutive edges.
* rst_n is sampled only by the reference reset synchronizer, and the core
  follows that synchronizer through a release synchronizer, so no flop but
  a first stage samples the fall between two edges. The rst_n crossing
  entry names that first stage alone. The testbench checks the closing
  edge of every port after a fall of rst_n.
* Flat timing derates the queue macro as the bank's sign-off does.

How it was signed off: ``release_23.rst``. Figures: ``release_23.rst``
and ``top_24.rst``. ``make lock-lost-equiv`` proves 2.2's top against
2.1's and runs at 9360167. Measured after the release: its released block
places 200,520 cells, spare cells aside, over the datasheet's 200,000,
which release 2.4 recovers (``top_24.rst``).

Rebuild: ``git checkout a172541``, then ``make signoff
SIGNOFF_FLAGS=--release`` and ``make signoff-q32 SIGNOFF_FLAGS=--release``.

9 Release 2.4
=============

Release 2.4 is commit 40fda7f, which records the release run of 3a61f32
and keeps its build inputs. It lays out the released top again from 2.3's
routed database and keeps 2.3's banks and derivative (run top_24).

What changed:

* The repair on the routed database of the released top pads hold only at
  the ends that miss its 10 ps margin. The 2.3 block placed 200,520 cells,
  spare cells aside, over the datasheet's 200,000, because that repair
  had also padded ends that met the margin, with up to two delay cells on
  each dispatch output of banks 4 to 7. The block now places 199,579.
* ``make check-targets`` bounds the placed cells of the released block
  and the shortest loss of lock caught, which the lock catch timing now
  sums from the layout's loads.
* Power and drop on the busiest-queue run were measured on the layouts
  of both configurations, with both levels' drops summed.

How it was signed off: ``release_24.rst``. Figures: the README, beside
2.2's. Open items: the README's status.

Rebuild: ``git checkout 40fda7f``, then ``make signoff
SIGNOFF_FLAGS=--release``, and for the derivative ``make signoff-q32
SIGNOFF_FLAGS=--release``, which rebuilds its 2.3 layout.

10 Figures by release
=====================


The targets of the statement of work and of releases 1.1 to 1.3 are
compared below with the measured figures of each release. Timing is at SS
(0.63 V, 100 C) with 5% OCV, and hold at FF. Release 1.0 is commit
579f6e7 (runs bank_11 and top_10), release 1.1 commit dca10bb (runs
bank_13 and top_14), release 1.2 commit c269910 (runs bank_14 and top_16)
and release 1.3 commit 6c31a9f (bank_14 and the ECO's top, eco_13), each
from its release run and the project's target checks. The last column
names the check of 1.3, whose ``eco-`` targets stand in 6c31a9f alone.
The figures of release 2.0 stand beside 1.3's in the README and in
``grade_20.rst`` (section 3).

=================================  ==============  ==================  ==================  ==================  ==================  ======================
Target                             Limit           1.0                 1.1                 1.2                 1.3                 Check of 1.3
=================================  ==============  ==================  ==================  ==================  ==================  ======================
Setup at 1.0 GHz, SS, bank         0 ps or more    +67.5 ps            +77.7 ps            +51.3 ps            +51.3 ps            bank sign-off
Setup at 1.0 GHz, SS, top          0 ps or more    +10.6 ps            +36.5 ps            +27.2 ps            +27.5 ps            ECO sign-off
Setup, flat across both levels     0 ps or more    +16.1 ps            +30.4 ps            +34.5 ps            +33.7 ps            ``make eco-checks``
Hold at FF, bank and top           0 ps or more    +7.4, +12.6 ps      +12.8, +12.1 ps     +12.6, +12.1 ps     +12.6, +12.1 ps     bank, ECO sign-off
Hold at FF, flat                   0 ps or more    +7.9 ps             +12.3 ps            +12.5 ps            +12.5 ps            ``make eco-checks``
Provide to dispatch                10 cycles       6 cycles            6 cycles            6 cycles            6 cycles            patched bench
Throughput (eight-event tasks)     8.0 cycles      8.00 cycles         8.00 cycles         8.00 cycles         8.00 cycles         patched bench
Insertion from the PLL output      590 ps          465.1 ps            460.5 ps            477.9 ps            477.9 ps            ``make eco-checks``
Skew across partitions             100 ps          47.5 ps             36.3 ps             39.6 ps             39.6 ps             ``make eco-checks``
Bank utilization, spares counted   52%             51.5%               51.6%               51.4%               51.4%               bank, unchanged
Channels between banks             10 um           8.64 um, plain      8.64 um, plain      8.64 um, plain      8.64 um, plain      frozen base
SLVT share of cells                35%             2.0%                4.0%                1.9%                1.9%                no cell changed
Static drop, VDD (top and bank)    2.5%            1.51%               1.04%               1.06%               1.06%               ``make eco-checks``
Static drop, VSS (top and bank)    2.5%            1.60%               1.15%               1.16%               1.16%               ``make eco-checks``
Static drop, VDDPLL / VSSPLL       2.0%            0.08% / 0.64%       0.08% / 0.64%       0.08% / 0.64%       0.08% / 0.64%       ``make eco-checks``
PLL halo and supply                empty, own      clean               clean               clean               clean               frozen base
Placed cells, spares aside         200,000 (1.1)   218,378             199,322             197,583             197,583             no cell added
Spare cells                        each kind       --                  --                  5,664, within       5,650 free, 14      ``scripts/spare_list.py``
                                   within 22 um                                            19.3 um             used
                                   (1.2)
Power at TT on the workload        100.0 mW (1.1)  105.7 mW            62.8 mW             63.2 mW             63.2 mW             ECO sign-off
Power and drop, busiest queues     recorded (1.2)  --                  --                  63.6 mW, VDD        not run             --
                                                                                           1.08%, VSS 1.19%
Die area                           less than       129,943 um2         126,867 um2         128,405 um2         128,405 um2         ECO sign-off
                                   129,943 um2
                                   (1.1)
SRAM macros                        18              18                  18                  18                  18                  frozen base
Cells added, removed, moved        0 (1.3)         --                  --                  --                  0, 0, 0, 0          frozen check
or resized by the ECO
Masks changed by the ECO           fewest that     --                  --                  --                  5: M1 V1 M2 V2 M3   frozen check
                                   serve (1.3)
=================================  ==============  ==================  ==================  ==================  ==================  ======================

The die of 1.2 is 1,538 um2 larger than that of 1.1, all of it the bank's
wider core for the spares. The power figures are sign-off's at TT and
count the macros in the same way in every release: each bank at its own
run's figure, and every SRAM macro and the PLL both at their own views'
figures and at the specification's estimates, which sign-off adds on top.
The PLL's 2.1 mW is so counted twice. Counting every macro once, at its
own view's figure, the block draws 68.6 mW in 1.0 and 25.7 mW in 1.1. The
bound of 200,000 placed cells is release 1.1's and counts no spare. The
statement of work estimates about 192,000.

The busiest run for the queue macros is ``test=chains`` (439 macro
accesses per us, against none on the workload,
``scripts/queue_activity.sh``). On it the block draws 63.6 mW at TT, each
bank 5.55 mW against 5.47 mW on the workload, and the static drop is
1.08% on VDD, 1.19% on VSS, 0.08% on VDDPLL and 0.64% on VSSPLL (``make
full-queue-power``, run top_16). The workload's figure of 63.2 mW stays
the release's power figure.

The drop figures rest on the specification's estimates of the SRAM power
(2.0 mW for each queue macro and 1.5 mW for each event file macro), and
the event file macro's timing is the project's own estimate, so every
figure that involves those macros is an estimate too. The specification
counts the bank's utilization as cells and macros over the core, and the
sign-off report also counts the taps.
