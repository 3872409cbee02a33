..
   ==========================================================================
   model_check.rst            Protocol model check of the scheduler
   ==========================================================================

=========================================
Kinsale-TSU protocol model check
=========================================

1 Models
========

The renaming of events to generation tags, head-only waiting, counted waits,
the event file's write queue and the alignment of appends with broadcasts are
checked in two Murphi models with the explicit-state checker rumur. Both are
written from the specification (sections 3 to 6) and from design review
findings R1, R2 and R4. They sit in ``model/murphi``, and ``make model`` runs
them (section 7).

1.1 Message model
-----------------

``message.m`` treats each step of the protocol as one atomic message:
declaration, the rename of one reference, placement, dispatch, and a provide
that is broadcast at once to the event file, the assembly buffer and the queue
heads. Any interleaving of these messages is explored. The event file keeps
the declaration and provide bytes of section 4.1 with all eight slots and
sixteen generations, so the Johnson count, the phase flip and the wrap of the
generation count are exercised as the specification gives them. Task records
are reused, so the stream of declarations never ends.

A message that its receiver does not expect is an error. The event file
rejects a provide whose slot is not outstanding with the provide's phase, and
a broadcast that matches a wait held in a queue body is an error, because a
body entry never compares.

The size is the smallest at which requests collide. It is given in the table
below.

===============================  ===============================================
Item                             Size in the message model
===============================  ===============================================
Tasks in flight                  3, reused without end
Events                           1 plain, 1 counted with capacity 1
Slots and generations            8 slots, 16 generations, as specified
References per task              1 or 2
Task shapes                      producer, consumer, holder, counted reader,
                                 consumer that holds the counted event
Waits a head holds               1 (4 in the design)
Queues                           2 in one bank, 2 tasks deep
Tail table                       one entry per queue
===============================  ===============================================

1.2 Pipeline model
------------------

``pipeline.m`` advances one clock cycle per step. Each step takes the
environment's inputs for the cycle (a declaration or none, up to two arbiter
grants among the pending provides, and whether the cluster takes the dispatch
register) and updates every register at once. It holds the declaration
stage's event file read with the write queue bypass, the assembly buffer, the
placement stage with the tail table, queue occupancy and credits, the append
registers A0 to A2, the broadcast registers B0 to B2, and one bank with its
heads, body, refill, append buffer, select, dispatch register and dequeue
reports. Only the stalls and bypasses of the specification are present.

The registers are timed as follows. A register loaded at a clock edge holds
its value in the next cycle.

=========================  =====================================================
Step                       Timing in the model
=========================  =====================================================
Event file read            both macros read at the edge that starts the
                           reference's data cycle
Provide row seen           macro row, plus the queue entry written to the macro
                           at that edge, plus the write queue, oldest to newest
Declaration row seen       macro row, or the stage's own write of that edge
New wait                   compared with B0 in its data cycle
Placement                  cycle after the last reference, compares with B0,
                           loads A0
A0, A1, A2                 one cycle each, A2 lands in the bank
Grant                      provide loaded into B0 at the next edge
B0 to write queue          at the next edge, one entry written to the macro per
                           cycle, a provide merges into the newest entry of its
                           row
Landing                    compares with B2 in the A2 cycle
Head                       compares with B2 every later cycle, ready is read
                           from the registered waits
Select                     round robin, loads the dispatch register when it is
                           empty or taken
Refill                     read cycle, then data cycle with a B2 compare, then
                           head
Dequeue report             bank register, spine register, counted by the stage
                           at the following edge
Credit                     bank register, spine register, one pulse per cycle
=========================  =====================================================

Four start states give four sizes, listed below. Each size is the smallest
that reaches the collisions it is meant for, and the cover points of section
3 show that each collision is reached.

================  =====  =====  =======  ======================================
Size              Tasks  Depth  Slots    Purpose
================  =====  =====  =======  ======================================
Mixed events      3      2      2 and 2  plain and counted events together,
                                         capacity 1
Deep queues       4      3      3        chains of four tasks in one queue,
                                         landing during a refill, no counted
                                         event
Holder pairs      3      2      3        capacity 2, two releases in one cycle,
                                         required-only counted references, and
                                         a cluster that may hold a task
Provide bursts    4      2      2 and 2  producers and holders that never wait,
                                         to fill the write queue
================  =====  =====  =======  ======================================

Every size has two queues, one wait per head, a write queue of two entries,
two append credits, two broadcast ports and one reference per cycle. The
plain event and the counted event sit in different rows of the provide macro.

2 Properties
============

The properties and the way each is checked are listed below. A reference model
in each file follows the true order of declarations and provides and is never
read by the design logic.

=====================================  =========================================
Property                               Check
=====================================  =========================================
No task is dispatched before every     The reference model records the last
provide it waits on                    producer of each required plain event,
                                       and dispatch asserts that its provide
                                       has been broadcast
Holders never exceed the capacity      Invariant on the holders that are
                                       dispatched and have not released
Counted admission (message model)      At dispatch, fewer than N of the
                                       holders outstanding at the counted read
                                       are still outstanding
Every declared task is dispatched      Declarations may stop at any point, and
                                       the cluster then takes every task while
                                       the arbiter grants what it can. A state
                                       with no move (message model) or a
                                       repeated state (pipeline model) with a
                                       task left is a deadlock
No broadcast is lost                   Message model: a broadcast that matches
                                       a body entry's wait is an error.
                                       Pipeline model: when a provide leaves
                                       B2, no task still waits on it and every
                                       live counted wait has counted it
No release is counted twice            Each broadcast records the counted waits
                                       that took it, and a second take fails
Event file read (R2)                   Every slot reads as outstanding exactly
                                       when its provide had not left B0 before
                                       the read's data cycle
Phase rule (message model)             The Johnson decode gives the last
                                       generation declared, and every
                                       declaration flips a free slot
Bookkeeping (pipeline model)           The stage occupancy equals the bank's
                                       tasks plus those in flight, credits are
                                       conserved, the write queue and the
                                       queues never overflow
=====================================  =========================================

3 Results
=========

Both models pass. The runs below used rumur 2025.02.02 from the Debian package
and gcc 12.4 with ``-O2 -mcx16``, four threads, on a machine busy with other
jobs (load average about 25 on 15 cores). Times are wall clock.

==========  ==========================  ===========  ===========  ======  ======
Model       Size                        States       Rules fired  Time    Result
==========  ==========================  ===========  ===========  ======  ======
message     as in 1.1                   9,656,064    34,355,840   80 s    pass
pipeline    all four sizes              5,863,888    12,661,696   163 s   pass
pipeline    mixed events                1,993,664
pipeline    deep queues                 2,354,592
pipeline    holder pairs                307,120
pipeline    provide bursts              1,208,512
==========  ==========================  ===========  ===========  ======  ======

Every cover point is reached: 7 in the message model (among them a counted
wait for two releases, a counted slot taken with the inverted phase, the last
generation before the count wraps, and a task held in the stage by the head
wait limit) and 20 in the pipeline model (among them a read that needs the
entry drained at its read edge, a slot reused while its provide is still in
the write queue, a landing in the head that leaves in that cycle, a landing
during a refill, two credits freed in one cycle, grants withheld by the
nearly full flag, and two releases meeting a wait for one). rumur counts an
unreached cover point as an error, so a model that stops reaching a case
fails.

4 Decisions
===========

Where the specification leaves a choice, the models take the reading below.
Each reading marked with a counterexample in section 5 is required, and the
specification should state it.

=====  =========================================================================
Item   Reading taken
=====  =========================================================================
D1     The provide row seen by a reference is the macro row merged with the
       entry written to the macro on the read edge and with the write queue.
       The macro returns the old row on that edge, so the entry needs a one-entry
       bypass register (C2)
D2     The view holds exactly the provides that left B0 before the read's data
       cycle, and the assembly buffer compares each new wait with B0 in that
       data cycle (C3, C4)
D3     A provide merges only into the newest write queue entry when that entry
       holds its row, so one row can have several entries, which is why reads
       merge newest first
D4     Nearly full is asserted when the queue level after the next edge, with
       one entry drained and the provides in B0 added, reaches the depth (C8)
D5     Placement is one stage behind the references with its own wait storage.
       It compares with B0 every cycle, decides on the registered waits and
       sends the waits left after the compare of its last cycle
D6     A task whose tail queue is full goes to an empty queue (rule 3), and
       stalls only when none is free
D7     Every append to a queue replaces that queue's tail table entry. A task
       that provides no plain event leaves no entry (C5). The entry is also
       dropped when the stage sees the queue empty, which the model shows is
       not needed for correctness
D8     A head being refilled counts as occupied when a task lands (C6)
D9     The bank counts freed append credits and sends at most one pulse per
       cycle (C7). A refill served from the append buffer leaves the row write
       in the buffer, so the credit still returns when the row is written
D10    A counted wait stops at zero and clears, whatever the number of ports
       that carry its event in that cycle (C9)
D11    A required-only counted reference never takes a slot, as written
=====  =========================================================================

5 Counterexamples
=================

Each counterexample below came from a reading of the specification that the
models showed wrong. The table gives the reading, the size, the check that
failed and the decision. The cycle sequences follow the table, with edges
counted from the first declaration (edge 1). All of them must become directed
testbench cases, with the delays swept around the stated offsets because the
design's latencies differ from the model's.

=====  ===============================  ==============  ======================
Case   Reading that failed              Size            Check that failed
=====  ===============================  ==============  ======================
C1     a task lands in the head only    mixed events    provide lost
       when the head is empty (R1)
C2     the read merges only the write   mixed events    event file read, then
       queue of its data cycle                          provide lost
C3     a new wait compares from the     holder pairs    release lost
       cycle after its read
C4     the read also merges B0          mixed events    holders above
                                                        capacity
C5     a task that provides nothing     mixed events,   provide lost
       keeps the old tail entry         message model
C6     a head being refilled counts     deep queues     occupancy mismatch
       as empty
C7     one credit pulse for each freed  deep queues     credits not conserved
       credit on one wire
C8     nearly full from the queue       provide bursts  write queue overflow
       level alone
C9     a counted wait subtracts the     holder pairs    count underflow
       ports that carry its event
=====  ===============================  ==============  ======================

C1. Producer A (provides e) is accepted at edge 1 and consumer B (requires e)
at edge 2. A takes generation 0 and goes to empty queue 0 at edge 3, and B,
waiting on tag {0, e}, is appended behind A by rule 2 at edge 4. A is loaded
into the head at edge 6 and selected in cycle 7, the cycle in which B arrives.
Under the reading, B goes to the body and the head empties with nothing to
refill it. A's provide reaches B0 at edge 9 and B2 at edge 11, and passes the
bank in cycle 12 while B is still in the body. Specification section 6.2 already gives the
right rule. The testbench case is A then B back to back on one event with the
cluster always ready.

C2. A and B run as in C1, with B landing straight in the head. A's provide
reaches B0 at edge 9, enters the write queue at edge 10 and is written to the
provide macro at edge 11. Consumer C (requires e) is accepted at edge 11, so
its reference reads the macro on the edge that writes the entry. The macro
returns the old row and the entry has left the queue, so C sees generation 0
outstanding and waits on a provide that has passed. The testbench case reads
an event file row on the same edge as the write queue writes a provide to
that row into the macro.

C3. Holders H1 and H2 (capacity 2) are admitted at edges 1 and 2 and
dispatched at edges 7 and 8. H1's release reaches B0 at edge 9, the edge at
which holder H3 is accepted. H3's read sees two holders outstanding and gives
a wait for one release, but H1's release is in B0 during that same data
cycle and is not in the read. Compared only from the next cycle, H3 never
counts it. With capacity 1, or with a tag wait on the provide in B0, the task
waits for ever. The testbench case declares a consumer or holder whose read
falls in the cycle its producer's provide is broadcast.

C4. Holders H1, H2 and H3 (capacity 1, two slots) are accepted at edges 1 to
3. H1 is admitted, H2 gets a wait for one release, and H3 stalls with both
slots outstanding. H1's release reaches B0 at edge 9. Reading through B0, H3
finds slot 0 free in cycle 10, takes a wait for one release (H2 outstanding)
and counts H1's release in the same cycle. H2 is dispatched at edge 13 and H3
at edge 15 while H2 still holds. The testbench case is three holders of a
capacity-1 event with the third declared while the first two are
outstanding.

C5. Producer A and consumer B go to queue 0 as in C1, and consumer C of the
same generation is accepted at edge 3 and waits in placement for a credit.
A is dispatched at edge 7 and B lands in the head. With A's stale entry still
in the tail table, C is appended behind B at edge 10 and lands in the body at
edge 13. A's provide reaches B0 at edge 11 and B2 at edge 13, so it clears B
in the head at edge 14 and passes C in the body.
The message model fails the same way at message level. The testbench case is
one producer with two consumers declared back to back.

C6. Producer P (generation 0), chains C1 (requires 0, provides 1) and C2
(requires 1, provides 2), and consumer K (requires 2) are accepted at edges 1,
2, 4 and 6 and all go to queue 0 by rule 2. P is dispatched at edge 7 and C1
lands in the head at edge 8. P's provide reaches B0 at edge 10 and clears C1
at edge 13, when C2 lands in the body. C1 is dispatched at edge 14, which
starts C2's refill, and K arrives in cycle 15 during that refill. Under the
reading, K is written into the head and C2 is lost. The testbench case is a
chain of four tasks on one event in one queue, with the producer's provide
delay swept.

C7. P and C1 go to queue 0 as in C6, and consumer K (requires 1) lands in its
body at edge 13. Producer P2 goes to empty queue 1 and lands in its head at
edge 14, the edge at which the append buffer writes K's row. Two credits are
freed in one cycle and one wire can return only one. Each such cycle loses a
credit for good, and the stage stalls for ever once all four are gone. The testbench case checks the
credit count after a head landing in one queue and a body write in another
in the same cycle.

C8. Producers P1 and P2 and holders H1 and H2 (capacity 2, so none waits)
run at once. P1 and H1 are granted in cycle 16. In cycle 17 the queue is still
empty, so a flag from the level alone lets P2 and H2 be granted too. At edge
17 the queue holds one entry for each row, and at edge 18 one entry drains
while P2 and H2 each need a new entry, because each differs from the newest
entry's row. A flag at full fails the same way. With a flag from the level
alone, the queue must be at least three deep and nearly full at its depth
less two. The testbench case is a burst of provides alternating between two
rows of the provide macro, two per cycle, with the write queue high-water
mark checked.

C9. Holders H1 and H2 (capacity 2) run, and H3 is accepted at edge 9 with a
wait for one release. Both releases are granted in cycle 10 on the two ports,
and in cycle 11 H3's wait meets both. Subtracting two from one wraps the
count, and H3 then waits for ever. The testbench case releases two holders of
one counted event in the same cycle while a third waits for one release.

Two changes to the specification's own formulas were also run, to confirm
that the checks catch them. A counted generation of ``{D_new[s], s}`` instead
of ``{~D_new[s], s}`` fails at the first release with a provide to a slot that
is not outstanding, and a counted wait of ``c - N`` releases admits a second
holder at capacity 1. The specification's formulas pass.

6 What the models leave out
===========================

The models leave out the following, either because it does not bear on
ordering and replay or because the run would pass five minutes.

* Resets, the event file clearing after a core reset, loss of lock, the
  register port and the counted range registers. Findings R5 to R8 are left
  to the testbench.
* More than one bank, the bank hint and the round robin over banks, and the
  queue count. One bank with two queues stands for all of them.
* The declaration word beyond two references, and heads with more than one
  wait. The four-wait limit is scaled to one wait, and the body's three tag
  waits to one.
* The ninth outstanding generation and the stall on eight outstanding
  counted slots at full width. The pipeline model reaches both stalls with
  its scaled windows, the message model does not.
* The contents of queue rows and of the descriptors, the provide input
  register and the cluster's own latency (a provide can be granted in the
  cycle after the cluster takes its task, which is earlier than the design
  allows).
* A cluster that holds the dispatch register, except in the holder pairs size.
* Two releases in one cycle outside the holder pairs and provide bursts sizes,
  and a task that both requires and provides the plain event outside the deep
  queues size.
* The tail table's eviction. It holds one entry per queue, which only makes
  rule 2 apply more often.

7 Running the check
===================

``make model`` builds each model with rumur into ``build/model``, compiles the
generated C with ``gcc -O2 -mcx16`` and runs it with four threads. It fails
when a property fails, a cover point is not reached, or a run exceeds
``MODEL_LIMIT`` seconds (300 by default). Each run leaves its log, with any
counterexample trace, in ``build/model/<name>.log``. The check needs the
Debian package ``rumur``.
