..
   ==========================================================================
   design_review.rst          Plan review findings and their cover
   ==========================================================================

===============================
Kinsale-TSU design review
===============================

The plan of Kinsale-TSU was reviewed twice before design work, each time
against the statement of work and the plan alone. A review worked concrete
cases through the plan and kept only the faults that it could show with a
failing case. R1 to R14 come from the first review and S1 to S6 from the
second, which was made on the corrected plan, H1 from a review of the
changes of release 1.1 and J1 to J4 from one of the spare cells of release
1.2. G1 was not found by a review
but by the bank's gate-level sign-off run after layout, and its fix, which
adds unscanned registers to the test architecture, has not been through a
separate review. Later changes have sections of their own below: LOCK_LOST
(K1 to K9), release 2.0 (L1 to L7), the 32-queue configuration (M1 to M4)
and revision 2.2, which catches every loss of lock (N1 to N4). A serious
finding breaks the function, a target or the layout, and a minor one needs
a rule or a margin.
Every fix is now part of the *Kinsale-TSU task scheduler: datasheet*, whose
sections are given in parentheses. The last column names the testbench run,
the model check or the flow stage that shows the fault closed. A later change
of the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - B requires an event that A provides and is appended behind A, which is
       the head of its queue. A is dispatched in the cycle before B arrives,
       so B is written into the body of an empty queue and is never read.
       Stale empty and full flags also let a ninth task overwrite a body row.
     - serious
     - The bank decides on arrival whether a task lands in the head or the
       body, and the declaration stage keeps the occupancy of every queue
       itself (5.3, 6.2).
     - chains, ``make model``
   * - R2
     - A queued provide of generation 2 is written after the stage has reused
       slot 2 for generation 10, so the event reads as provided and a
       consumer is dispatched before its producer.
     - serious
     - The event file is split by writer, and each slot is a pair of phase
       bits, so a late write of an old phase cannot free a newer generation
       (4.1, 4.4).
     - eventfile, ``make model``
   * - R3
     - A counted event of capacity 1, held by tasks that wait 400 cycles on
       their inputs, stalls all declarations and cuts the rate from one
       eight-event task per 8 cycles to about one per 49.
     - serious
     - Holders beyond the capacity get a counted wait in their head, and the
       stage never stalls on capacity (4.3).
     - counted, workload
   * - R4
     - At capacity 1, a task that provides a counted event without being
       counted as a holder lets a second holder in. The extra release later
       wraps the count and wedges the stage.
     - serious
     - Every provision of a counted event is a holder with a slot of its own,
       and its provide frees that slot, so releases always match holders
       (4.3).
     - counted, ``make model``
   * - R5
     - The event file is never initialized. The first task after reset reads
       unknown entries and waits on a tag that no task provides, and the same
       stale state survives a lock-loss reset.
     - serious
     - Both macros are cleared after every core reset, and the ports stay
       closed until the clearing ends (4.4).
     - resets
   * - R6
     - A lock-loss reset drops tasks silently. A task dispatched before it
       later provides {1, 9}, which releases a new consumer of the reused
       generation 1 before its producer has run.
     - serious
     - ENABLE, reset to 0, and CORE_RESET_SEEN in the ``clk_ref`` domain. The
       core stays held after a core reset until software sets ENABLE, and
       provides are dropped meanwhile (7.2, 7.3).
     - resets
   * - R7
     - The PLL divider can be rewritten under a running core, and a read of a
       core register while the PLL cannot lock hangs the register port until
       ``rst_n``.
     - serious
     - PLL_DIV ignores writes while ENABLE is 1. STATUS shows LOCK and the
       state of the core in the ``clk_ref`` domain, so software learns that
       the core is up without a core access (7.2).
     - registers
   * - R8
     - A transfer completes on the first edge of a lock-loss reset, because
       the port flops still show valid or ready at the edge at which the
       logic behind them is reset.
     - serious
     - The port valid and ready flops are cleared one edge before the core
       reset is asserted. The PLL must keep its output running while lock is
       lost (7.3).
     - resets
   * - R9
     - The channels beside the PLL halo hold 218 M7 tracks, but about 536
       wires must pass the PLL row.
     - serious
     - Banks report dequeues (7 bits) instead of status vectors, and the
       spine is 70 um wide with two 14 um channels. The top may use M7 over
       the banks (9.4).
     - top floorplan, top global route
   * - R10
     - One write port per event file macro carries declaration writes and
       provide clears. Provision-only tasks load it fully, and two provides
       to one macro in a cycle grow its queue without bound.
     - serious
     - The writer split of R2. Provides to one row merge in the write queue,
       and the arbiter withholds grants while it is nearly full (4.4).
     - eventfile, workload
   * - R11
     - About 5,100 scan flops take about 1,860 um2, so a bank of 88 x 88 um
       sits at 61% instead of 52%.
     - serious
     - The bank outline is derived from its flops, about 97 x 97 um until the
       first synthesis (9.3).
     - bank synthesis, bank placement
   * - R12
     - More than 36 queues cannot stay eight deep in 256 rows (48 x 7 = 336),
       although the statement of work accepts up to 48.
     - minor
     - QUEUES is set within 24 to 36, and the conflict is stated (11).
     - bank synthesis at QUEUES 24 and 36
   * - R13
     - On leaving test mode the lock synchronizer and the core flops still
       hold shift data, so a dispatch valid can be high in the first
       functional cycle. No ASAP7 scan flop has an asynchronous reset.
     - minor
     - Both reset synchronizers are held in reset while ``test_mode`` is 1,
       and none of their stages is scanned (7.3). The fix was not enough on
       the routed bank, which G1 below closes.
     - testmode; exit cases of the top's scan shift simulation
   * - R14
     - A bank clock tree for about 5,100 sinks at SS needs 250 to 280 ps,
       against the 240 ps first allotted inside a bank.
     - minor
     - The 590 ps insertion is shared as about 310 ps in the top and 280 ps
       in a bank (10.1).
     - clock tree
   * - S1
     - A legal task can need eight waits, but a queue head holds four.
     - serious
     - The task stays in the declaration stage, comparing broadcasts, until
       at most four waits remain (5.2).
     - random
   * - S2
     - A task between its event file read and its queue head counts one
       release twice, once in the read and once in a compare.
     - serious
     - The append and broadcast paths pass equal register counts, waits are
       counted in transit only in the assembly buffer, and the bank compares
       at landing (4.3, 5.2, 6.4).
     - counted, ``make model``
   * - S3
     - After a loss of lock the core restarted by itself and took old
       provides, and draining conflicted with ``provN_ready`` being low in
       reset.
     - serious
     - A loss of lock clears ENABLE, and provides are accepted and dropped
       while ENABLE is 0 and LOCK is 1 (7.2, 7.3).
     - resets, registers
   * - S4
     - The 1.0 GHz links had no clock in common with the logic outside, so
       their budgets described no real path.
     - serious
     - The forwarded clock ``clk_core_out``, taken from the tree at the
       latency of the block's registers (2, 7.4).
     - clock tree
   * - S5
     - Appends were lost while refills occupied the single-port queue macros.
     - serious
     - A four-entry append buffer per bank with credits in the declaration
       stage (6.3, 5.3 rule 4).
     - appends
   * - S6
     - A holder had to take the next slot in order, so one slow holder
       blocked all declarations although the counted event was below
       capacity.
     - serious
     - A holder takes the lowest free slot (4.3).
     - counted, workload
   * - G1
     - After scan shift, ``rst_n`` and ``test_mode`` fall on the same edge.
       The bank's registered reset and its dispatch register hold shift
       data, and ``dispN_valid`` is high at the first functional edges
       while the bank is in reset.
     - serious
     - The core's run control and ENABLE take their reset state while
       ``test_mode`` is 1 and stay out of scan, and every link valid and
       ready output is masked by an unscanned qualifier that opens one edge
       after the logic behind it leaves reset (7.3.1).
     - testmode on the routed bank, ``make top-scan-sim`` in all three exit
       orders
   * - H1
     - The scan chains are put in clock order after the tree by sorting each
       clock net's flops by their mean place in the chain. A net whose flops
       lie in several lanes then starts and ends far from its neighbours: in
       bank_12e the links from flop to flop came to 30.1 mm against 9.7 mm
       in the stitch order, the longest 103.9 um across the core, each on a
       functional output net at 1 GHz.
     - minor
     - Each run of flops is laid from the chain's end so far: of the clock
       nets near it, the latest that the clock reaches no later than the net
       before, and its flops each time the nearest left (10.1). bank_13's
       chains come to 15.7 mm, the longest 60.5 um.
     - the flow's link figures (``FLW-0986``, ``FLW-0989``) in bank_13 and
       top_14 (``runs/bank_13.rst``)
   * - J1
     - The spare cells' reach of 22 um lets a fix add about 44 um of wire,
       25 ps at SS behind a x2 spare, while the top's worst setup slack is
       +21.0 ps at sign-off and +15.1 ps in flat timing.
     - minor
     - The reach stands, and the plan names the endpoints that it does not
       serve: flat timing gives no endpoint under 25 ps and 50 under 49 ps
       (3 and 37 in top_15), where a fix needs a nearer spare or delay taken
       out elsewhere (integration notes, 12.2).
     - flat timing of top_16 (the base of 1.3) at SS, counted by endpoint
   * - J2
     - The plan set each group in two rows about its centre, but the
       legalization spreads a group over up to 12 rows and 6.3 um
       (bank ``spare_g023``, ``spare_g025``).
     - minor
     - The plan states the spread, and the reach is measured to each spare
       cell rather than to the group's centre (integration notes, 12.1, 12.2).
     - ``scripts/spare_cells.tcl`` on bank_14 and top_16
   * - J3
     - The plan called the spares the smallest drive that the flow does not
       bar, but ``INVx1`` is free and smaller than the ``INVx2`` chosen.
     - minor
     - The plan gives the rule that was applied: x1 gates, with ``INVx2``
       for its drive and ``XOR2x2`` for its size (integration notes, 12.1).
     - none needed
   * - J4
     - The spare check named a cell's kind without its Vt, so a spare swapped
       to LVT or SLVT passed.
     - minor
     - The check holds every spare to its planned master, Vt included.
     - ``make check-targets``: fails on ``tests/cases/spare_vt_swapped.tcl``

J1 to J4 come from a review of the spare cells of release 1.2, made in the
same way against the statement of work and the plan of the spares
(integration notes, section 12), on the routed layouts of runs bank_14 and
top_15. It recomputed the reach of every kind from both DEFs, traced the
``clk_ref`` registers to their mean place (1.1 um from ``spare_g000``), the
ties and open outputs of every spare, their masters, places and marks from
the clock tree database to the final one at both levels, and the free
tracks round each group, and found no other fault. It did not try a
metal-only change.

H1 comes from a review of the changes of release 1.1, made in the same way
against the statement of work, the plan and the changed sections of the
datasheet (8.3, 8.4 and 11): the clock gates of the queue macros, the
occupancy adder and the scan order by clock net. It worked through the gate's
enable, the macro's read port between accesses, four-state simulation, test
mode and the gate's place in the tree, the adder in two and four states
(200,000 cycles of the old and new counters side by side, no mismatch), and
the chains' length, polarity and head, and found no other fault. It noted
that a mutant which holds a macro's clock gate open changes only power, so
no testbench run can catch it.

The protocol model check (*Kinsale-TSU protocol model check*, section 5)
found nine counterexamples, each against a reading of the specification that
the specification now rules out. The table below names the testbench run
whose directed case meets the same collision. The runs meet each collision
with their own timing and do not replay the models' traces edge for edge.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Case
     - Collision
     - Testbench run
   * - C1
     - A consumer arrives at its bank in the cycle its producer, the head, is
       selected.
     - chains
   * - C2
     - A reference reads the event file on the edge that writes its
       provide's row into the macro.
     - eventfile
   * - C3, C4
     - A holder reads the event file while a release of its event is in the
       broadcast register.
     - counted
   * - C5
     - One producer and two consumers are declared back to back.
     - chains
   * - C6
     - A task is appended while the head of its queue is being refilled.
     - chains, appends
   * - C7
     - A head landing and a body row write free two credits in one cycle.
     - appends
   * - C8
     - Provides alternate between two rows, two in each cycle.
     - eventfile
   * - C9
     - Two releases in one cycle meet a counted wait of one.
     - heads, counted

LOCK_LOST
=========

STATUS bit 9 (LOCK_LOST) was added in release 1.3 and reviewed then in the
same way, against the statement of work, the datasheet and the change alone.
K1 to K9 are its findings, and K1 and K6 had also been found while the
datasheet's text of the change was written. The review graded its findings
high, medium and low, and the table gives high as serious and the others as
minor. No finding changed the logic, so every fix is in the documents: the
datasheet, whose sections are given in parentheses, *Kinsale-TSU ports and
registers*, the integration notes and *Kinsale-TSU cluster PLL: views*.
Release 2.0 takes LOCK_LOST into the RTL with the same behaviour at the
ports and registers (8.4), and the rows give each case as it stands there.
Release 2.2 catches every loss of lock (N1 to N4 below), and K1, K2 and K7
are restated as they stand after it. The last column names the testbench
run (``make bench``) and, for the rows of release 2.0, the message of the
check that covers the case, or says why none does.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The PLL's lock output falls 1.5 to 3 ns before the ``clk_ref`` edge
       on which a write of ENABLE 0 takes effect. The lock-loss flag rises
       and falls between two ``clk_ref`` edges, so LOCK_LOST stays 0 while
       CORE_RESET_SEEN is 1, although the register map, the STATUS table
       and the reset table stated the set without exception.
     - serious
     - From release 2.2 the lock catch sets LOCK_LOST for a fall more than
       0.909 ns before that edge, at both settings, and a fall at or after
       it sets nothing. The order stays free only inside those 0.909 ns,
       the bound of the path through the catch, and every statement of the
       set says so (7.2, 7.3.2, 7.6; ports and registers, 6 and 7.3;
       integration notes, 9). Either outcome is correct there, since the
       core is reset and ENABLE is 0 in both.
     - resets and resets-div11, a loss on each side of the window of a
       write of ENABLE 0, on q24 and q32 (N2)
   * - K2
     - After a loss too short for LOCK, a write of 1 never clears bit 9
       until ENABLE is written 0, because the held flag sets it in every
       cycle.
     - serious
     - Closed in release 2.2. Both sources of LOCK_LOST, the catch and the
       core's flag, also clear ENABLE, so ENABLE never stays at 1 while a
       loss holds the core, and the flag falls within three ``clk_core``
       edges of ENABLE's fall. A clear of bit 9 fails only on the two
       ``clk_ref`` edges after the one on which ENABLE became 0 (7.2,
       7.3.2; ports and registers, 6 and 7.3).
     - resets and resets-div11, short losses between ``clk_core`` edges
       with CONTROL and STATUS read after each, and registers, a clear of
       bit 9 after a loss, on q24 and q32
   * - K3
     - The clear was worded "while no loss of lock holds the core", but
       after a long loss the hardware clears ENABLE, the flag falls and a
       clear works while the PLL is still unlocked and the core in reset.
     - minor
     - The clear is stated as a testbench sees it. The set wins on the
       first two ``clk_ref`` edges after the one on which ENABLE became 0
       (7.2, 7.3.2; ports and registers, 6). Release 2.2 removed the other
       case of release 2.0, which K2 gives.
     - registers, "STATUS after a clear 2 clk_ref edges after the fall of
       ENABLE" (still set) and the same after 3 edges (cleared)
   * - K4
     - A loss begins while ENABLE is 0, and a write of ENABLE 1 is accepted
       while LOCK still reads 1. The core sees ENABLE 1 with its lock low
       and the bit is set, against "a loss with ENABLE at 0 leaves it
       clear".
     - minor
     - The outcome is given in ``clk_ref`` edges: a write of ENABLE 1 on
       the edge that first samples the fall or on the next is accepted and
       sets the bit if the loss still holds (7.3.2; ports and registers,
       7.3). Software that waits for LOCK before it sets ENABLE never meets
       it (integration notes, 7).
     - none for the set, since no run writes ENABLE in those two edges.
       registers covers the clear side, "STATUS after short losses of lock
       with ENABLE 0" and "LOCK and LOCK_LOST while lock is lost with
       ENABLE 0".
   * - K5
     - "A loss after a divider write leaves it clear" rests on the PLL
       model's LOCK falling at once. If LOCK fell more than one
       ``clk_ref`` period after the change of DIV, an early write of
       ENABLE 1 would be accepted and the bit set.
     - minor
     - An assumption for the analog team: LOCK falls within one
       ``clk_ref`` period of a change of DIV (PLL views, 6). It is cited
       where the divider case is stated (7.3.2; ports and registers, 7.3;
       integration notes, 8).
     - registers, "LOCK and LOCK_LOST with divider 5" and the divider
       writes after it, on the model. No test covers the PLL itself.
   * - K6
     - A ``rst_n`` pulse with no ``clk_ref`` edge inside can leave bit 9
       set, with or without a loss. Within about 25 ns of a loss the flag
       sets it again after the reset.
     - minor
     - None. ``rst_n`` must be held low for at least two ``clk_ref``
       cycles (integration notes, 7, step 1), and bit 9 is undefined after
       a shorter pulse (7.3.2; ports and registers, 7.3).
     - none for a shorter pulse, which is outside the requirements.
       resets covers a legal ``rst_n`` during a short loss, "STATUS reads
       ... in the first access after rst_n".
   * - K7
     - A loss shorter than one ``clk_core`` period that falls between two
       edges never sets the bit, against "every loss of lock while ENABLE
       is 1". It resets the core only if a ``clk_ref`` edge samples it
       (L3).
     - serious
     - Closed in release 2.2 by the lock catch, a flop set asynchronously
       by the lock output while ENABLE is 1. Every loss at least 0.2 ns
       long, the shortest that the kit's timing of the set path allows,
       sets the bit, clears ENABLE and resets the core (7.3.2). A shorter
       loss may still be missed, and the datasheet states its outcomes
       (ports and registers, 7.3).
     - resets and resets-div11, losses shorter than a ``clk_core`` period
       between two ``clk_core`` edges and between two ``clk_ref`` edges,
       on q24 and q32
   * - K8
     - The delay figures left out the crossing paths' own delay, up to
       1 ns each by the constraints, so "at most 33 ns" is about 35 ns. In
       the case of K4 the bit is set on the fifth edge after the fall.
     - minor
     - The figures include both paths at their bound of one constrained
       ``clk_core`` period, 909 ps from release 2.0, at most 34.818 ns,
       still the third or fourth ``clk_ref`` edge and a read of 1 from four
       cycles after the fall (7.3.2; ports and registers, 6 and 7.3).
       Release 2.2 adds the path through the lock catch to the same table,
       with the same edges.
     - resets, "LOCK_LOST at the fourth clk_ref edge after a loss of
       lock", without wire delay. The paths' bound is a maximum delay of
       the constraints, which no run simulates.
   * - K9
     - Bit 9 can read 1 one cycle before bit 8 after a loss.
     - minor
     - The order of the two sets is free for one ``clk_ref`` cycle (7.3.2;
       ports and registers, 6).
     - none. The runs read STATUS after a loss only once both bits have
       settled (resets, "STATUS after a loss of lock").

Release 2.0
===========

Release 2.0 takes LOCK_LOST into the RTL and constrains ``clk_core`` at
909 ps, with the PLL at DIV 11 (7.1, 8.4). L1 and L2 are the cases that
these changes close, given in the same form, and were not found by a review.

The changes of release 2.0 were then reviewed in the same way as before,
against the statement of work, the datasheet, *Kinsale-TSU ports and
registers* and the change alone (the RTL and constraint changes since
release 1.3 and the RTL patch of its ECO). The review graded its findings
and found no serious fault. L3 to L7 are its five minor findings. L3 and L4
predate release 2.0, since the logic concerned is that of release 1.3 with
its ECO. Nothing seen at the registers may change from release 1.3, so no
finding changes the RTL, and every fix is in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In release 1.3 LOCK_LOST and both stages of its synchronizer were
       spare flops on no scan chain, so scan tested none of them, and
       LOCK_LOST left test mode clear only through an asynchronous clear on
       ``test_mode``.
     - minor
     - LOCK_LOST is a scan flop on a chain with a synchronous reset, which
       the ``clk_ref`` reset that follows every exit from test mode clears.
       The second stage of its synchronizer is scanned, and the first stage
       stays out of scan like that of every synchronizer (7.3.1, 7.3.2).
     - ``make top-scan-sim``: LOCK_LOST and the second stage of its
       synchronizer loaded through their chain and captured with ``rst_n``
       low and high, and bit 9 read 0 after the exit in all three orders.
       ``make top-scan-sim-fault`` fails on a netlist without the reset
       clear. testmode reads bit 9 as 0 after test mode on RTL.
   * - L2
     - At a ``clk_core`` period of 909 ps the partition budgets of 1,000 ps
       no longer close. The append word from the spine register A1 keeps
       550 ps outside the bank, 420 ps inside and 30 ps of uncertainty,
       91 ps more than the period, and every other ``clk_core`` path across
       a bank's edge or the block's edge is 91 ps short in the same way.
     - serious
     - The port budgets stay in absolute time (2), so the block's own share
       of each ``clk_core`` port budget shrinks by 91 ps, and the partition
       budgets are derived again for 909 ps (6.8). The register port, on
       ``clk_ref``, keeps its share.
     - sign-off timing of both levels and flat timing of the block at
       909 ps
   * - L3
     - At DIV 11 the PLL's lock output is low for 0.55 ns between two
       ``clk_core`` edges at the core's lock synchronizer, and a
       ``clk_ref`` edge samples it at the register port. LOCK reads 0 for
       one cycle, the block clears ENABLE and the core is reset, with
       CORE_RESET_SEEN set and LOCK_LOST clear. The datasheet and the ports
       and registers document said that every loss that resets an enabled
       core sets LOCK_LOST, and that a loss between two core edges resets
       nothing.
     - minor
     - Closed in release 2.2. The lock catch sets LOCK_LOST for such a
       loss as for any other at least 0.2 ns long, so LOCK_LOST is set
       with CORE_RESET_SEEN (7.2, 7.3.2, 7.6). Only a loss shorter than
       0.2 ns that ``clk_ref`` alone samples still resets the core with
       LOCK_LOST clear (ports and registers, 7.3).
     - resets and resets-div11, a loss of 0.55 ns between two
       ``clk_core`` edges, on q24 and q32
   * - L4
     - ``test_mode`` falls with ``rst_n`` high. The core reset at the
       register port switches to the core's own reset, which is high, and
       the ``clk_ref`` reset is released, on two paths from ``test_mode``
       that are not timed. With a ``clk_ref`` edge 0.3 ns after the fall
       and the core reset 0.6 ns late at its synchronizer, CORE_RESET_SEEN
       is cleared on the first two edges and set only on the fourth, and
       the first read, which completes on that edge, returns it as 0. The
       ports and registers document promised 1.
     - minor
     - None in the RTL, and the register map and reset values stay those
       of release 1.3. After an exit from test mode without an ``rst_n``
       pulse, bit 8 may read 0 until the fourth ``clk_ref`` edge after
       ``test_mode`` falls, which sets it (ports and registers, 6 and 7.3).
       The exit of the integration notes (section 10) restarts from step 1
       of the start-up, which pulses ``rst_n``, and is the sequence
       recommended. A reset value of 1 for the bit would remove the race.
     - the documents only. No run checks bit 8 after an exit from test
       mode without an ``rst_n`` pulse.
   * - L5
     - Nothing recorded the runs showing that LOCK_LOST in the RTL (commit
       34aee1f) changes nothing at the ports and registers. The datasheet
       listed reruns only after the first three RTL changes, and did not
       say that two more top flops go on a scan chain.
     - minor
     - The runs are listed with the change, and so are the two flops,
       LOCK_LOST and the second stage of its synchronizer on chain 0
       (8.4).
     - ``make bench`` (12 of 12 in four states),
       ``make bench-verilator``, ``make lock-lost-equiv``,
       ``make top-scan-sim``, ``make top-scan-sim-fault`` and
       ``make lock-reset-sim`` (8.4)
   * - L6
     - The 1.1 GHz setting needs the PLL to lock at DIV 11 and to keep its
       peak period jitter within 15 ps there. The statement of work gives
       the PLL as a x10 output, and the datasheet supported the jitter at
       both settings only by its own targets (12).
     - minor
     - Both are assumptions of this design that the analog team must
       confirm, and until then 1.0 GHz at DIV 10 is the setting that rests
       on the statement of work alone (7.1; PLL views, 6).
     - none. The views model no jitter, and no test covers the PLL itself
       (PLL views, 7).
   * - L7
     - At DIV 11 the PLL's lock output falls 3.9 ns (4.3 ``clk_core``
       periods) before the ``clk_ref`` edge of a write of ENABLE 0. With
       both crossing paths at their bound the flag reaches its
       synchronizer up to 4.545 ns after the fall, 0.64 ns after that
       edge, so LOCK_LOST can stay clear. The ports and registers document
       said that a fall more than about four cycles before the edge sets
       it.
     - minor
     - The window is given in time: a fall more than 4.818 ns before the
       edge (4.545 ns at DIV 11) sets LOCK_LOST, a fall less than two
       ``clk_core`` periods before it leaves it clear, and a fall in
       between may give either (7.3.2; ports and registers, 7.3). K1 is
       restated to match. From release 2.2 the lock catch narrows the
       window to the last 0.909 ns before the edge (K1).
     - none in release 2.0, since either outcome in the window would
       pass. From release 2.2 the runs of K1 place a loss on each side of
       the window.

The review of release 2.0 worked the exit from test mode in its three
orders, test mode with no ``clk_test`` edge, scan capture of LOCK_LOST and
its synchronizer, the delay table of 7.3.2 at both settings, the partition
budgets of 6.8 at 909 ps, the reset of each domain alone and losses of lock
near writes of ENABLE, and found no other fault.

32-queue configuration
======================

The 32-queue configuration, q32, builds the same RTL with ``QUEUES`` at 32
instead of 24, beside the released configuration, q24 (6.1.1). Rows M1 to
M4 are the faults found in its plan. The fixes of M1 to M3 stand in the
datasheet (7.2, 7.3, 7.5) and in the RTL of both configurations, and M4 is
the configuration's own. Each case is covered on both configurations.
``make bench`` runs the testbench on q24 and ``make CONFIG=q32 bench`` on
q32, each with the resets and registers runs also at DIV 11, and the
sign-off of each configuration runs its own bench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A loss of lock resets the core, but nothing clears ENABLE, so the
       core restarts by itself on relock. A task declared then finds its
       required event provided in the cleared event file and is dispatched
       before its producer, and a late provide of a reused generation
       releases a consumer early.
     - serious
     - A loss of lock clears ENABLE, and the core stays held until software
       sets it again (7.2, 7.3), as in S3.
     - resets and registers, the runs of R6 to R8, on q24 and q32
   * - M2
     - Provides must be accepted and dropped while ENABLE is 0, but
       ``provN_ready`` is low while the core is in reset, which lasts as
       long as ENABLE is 0. The clusters can never drain, and a provide
       accepted after the clearing leaves a slot outstanding for ever.
     - serious
     - With ENABLE 0 and LOCK 1 the core is out of reset in a drain state,
       with ``provN_ready`` high, and every provide is accepted and dropped
       (7.3, 7.5).
     - resets and registers, the runs of R6 and R7, on q24 and q32
   * - M3
     - The counted ranges must be written while the core is held, but as
       core-domain registers a write is not acknowledged until the core
       leaves reset, so the register port hangs until ``rst_n``.
     - serious
     - RANGE0 to RANGE3 stand in the ``clk_ref`` domain beside PLL_DIV and
       ignore writes while ENABLE is 1 (7.2), so they are written while the
       core is held and acknowledged at once.
     - registers, on q24 and q32
   * - M4
     - Both configurations elaborate modules named ``kinsale_tsu`` and
       ``sched_bank``, so a library with both hand-offs would hold two
       different LEF and GDS cells of each name. One whole sign-off over
       the four levels would also let a first miss in q32 leave q24
       without a passing run.
     - serious
     - q32's modules are named ``kinsale_tsu_q32`` and ``sched_bank_q32``
       from synthesis on, in every netlist, database, GDS and view, so
       sign-off judges the renamed files (from release 2.2; until 2.1 the
       hand-off renamed them after sign-off), and each configuration has
       its own sign-off levels, run records and release run (6.1.1;
       integration notes, 11).
     - ``make handoff-library-check`` on the hand-offs of both
       configurations, and the release run of each configuration
       (``runs/release_22.rst``)

q32 changes no microarchitecture. It is the same RTL with one value
changed, and every unit, rule and pipeline stage of the datasheet holds at
either count, so it needs no review row beyond M4. The row bound of R12
holds, since 32 queues use rows 0 to 223 of each queue macro.

Revision 2.2, every loss of lock caught
=======================================

Releases 1.3 to 2.1 set LOCK_LOST only for a loss of lock that the core's
lock synchronizer sampled, which left K1, K7 and L3 open. Revision 2.2 adds
the lock catch (7.3.2), a flop beside the PLL's pin edge that the lock
output sets asynchronously while ENABLE is 1, in the RTL of both
configurations. Its plan was reviewed in the same way as before, against
the statement of work, the plan, the datasheet's sections on clocks and
resets, the registers of *Kinsale-TSU ports and registers*, the clock and
reset RTL and rows K1 to K9 and L3 to L7. N1 to N4 are its serious
findings, and the plan was changed for each.
Every testbench run named below runs on q24 and q32.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - ENABLE is 1 and the lock output drops for 0.5 ns between two
       ``clk_core`` edges. The catch sets LOCK_LOST and clears ENABLE on
       the third or fourth ``clk_ref`` edge, and the core is reset only
       once ENABLE has crossed back, so CORE_RESET_SEEN follows bit 9 by
       three edges against the one stated, and CORE_RUNNING reads 1
       meanwhile.
     - serious
     - The core's lock synchronizer takes the lock output gated with the
       catch, so a caught loss holds the core within three ``clk_core``
       edges, as a sampled one does. LOCK_LOST stays on the third or
       fourth edge, and bit 8 follows bit 9 by at most one edge (7.3,
       7.3.2).
     - resets and resets-div11, losses between ``clk_core`` edges with
       STATUS read at every ``clk_ref`` edge after the fall
   * - N2
     - A 2 ns loss that LOCK never shows falls 3 ns before a write of
       ENABLE 0. A catch cleared only on the clock edge after ENABLE falls
       keeps its synchronizer at 1 up to the third edge, so the next
       access, a write of ENABLE 1 or a clear of bit 9, is overridden.
     - serious
     - The catch is cleared asynchronously whenever it is not armed, so its
       synchronizer output ends by the second edge after ENABLE falls, and
       the rules of release 2.1 for the next access hold (7.3.2; ports and
       registers, 7.3).
     - resets, a loss on each side of the window of a write of ENABLE 0,
       with a write of ENABLE 1 and a clear of bit 9 in the next access
   * - N3
     - A catch placed by the register port leaves up to about 200 um of
       raw lock wire from the PLL, declared asynchronous and checked by
       nothing, so coupling noise can reset the core. A runt shorter than
       the set pin's minimum pulse can leave the catch clear while the
       core's flag holds the core with bit 9 clear.
     - serious
     - The catch and its set gate sit beside the PLL's pin edge on a short
       stub with no buffer (9.5). The lock paths keep their maximum delay
       of 909 ps (7.1), the shortest loss that is caught is derived and
       stated (7.3.2), and the core's flag still sets LOCK_LOST and now
       clears ENABLE as well.
     - the layout record of the top of each configuration (integration
       notes, 9.1), and sign-off's crossings and timing
   * - N4
     - ENABLE is 1 and a loss falls inside a minimum ``rst_n`` pulse, or
       just before test mode is entered with no ``clk_test`` edge. A catch
       that clears only on a clock edge sets LOCK_LOST after ``rst_n`` or
       after the exit from test mode, against bit 9 reading 0 first.
     - serious
     - The arm is ENABLE's own flop gated with the ``clk_ref`` domain's
       reset and with ``test_mode``, and the catch is cleared
       asynchronously while it is not armed (7.3.2).
     - resets, a loss inside a minimum ``rst_n`` pulse, and testmode, a
       loss just before test mode

The review's minor points are met as follows. The arm is ENABLE's own flop
and not a registered copy of it. Because the clear is asynchronous, the set
and clear pins can move together, and the kit's checks between them are
timed with their recovery and removal (7.1). The catch is a state flop out
of scan, which the scan rule and the scan checks name (7.3.1; integration
notes, 10). The state in which ENABLE reads 1 with the core held is gone,
and K2 is restated with its runs. A loss during a reset names that reset
(``rst_n``, the ``clk_ref`` domain's reset or test mode). Every loss now
resets the core, so a core register access in flight waits for the core
more often (ports and registers, 6.1). Only the top's logic changes, so the
banks, rebuilt from the new RTL, must reproduce the stage checksums of
release 2.1.
