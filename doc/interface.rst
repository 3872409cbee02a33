..
   ==========================================================================
   interface.rst              Behaviour at the ports and registers
   ==========================================================================

======================================
Kinsale-TSU ports and registers
======================================

1 Overview
==========

Kinsale-TSU takes task declarations from the control processor, holds each
task until the events it requires have been provided, dispatches it to a
cluster, and takes provide messages back from the cores. Three kinds of
valid/ready link on ``clk_core`` carry this traffic: one declaration link,
eight cluster links and eight provide links. A request/acknowledge register
port on ``clk_ref`` sets up the block, starts it and reads its status.

This document gives what is seen at those ports, as needed to verify the
block from outside. Section numbers in parentheses refer to the *Kinsale-TSU
task scheduler: datasheet*, which holds the port list (2), the word formats
(3), the register map (7.2) and the port states in reset (7.5). They are not
repeated here, but for the fields of STATUS (section 6). Sections of this
document are cited as "section N".

The block is built with 24 or 32 queues per bank (``QUEUES``), in the
configurations q24 and q32 (6.1.1). Both have the same ports, registers and
latencies, and every statement here holds for both, with ``QUEUES`` standing
for the count where a statement depends on it. A testbench takes the count
from the package ``kinsale_config_pkg`` of the configuration, as the
project's own testbench does.

2 Links
=======

2.1 Transfers
-------------

A word is transferred on a rising ``clk_core`` edge at which valid and ready
are both high. The sender may raise valid before ready, and holds the word
and valid until the transfer. The block drives its valid and ready outputs
from flops, so they never depend on an input in the same cycle. The receiver
may change ready in any cycle.

The block lowers a ``dispN_valid`` without a transfer only at a core reset,
when the port is closed (7.6). The task it offered is then lost with the rest
of the queued tasks. ``decl_ready`` and every ``provN_ready`` close on the
first ``clk_core`` edge after the one on which the cause of the reset is
seen, and every ``dispN_valid`` on the edge after, because each bank
registers the link state. After a fall of ``rst_n`` these are the third and
fourth ``clk_core`` edges after the second ``clk_ref`` edge after the fall,
on which the reference reset rises (the third, when the fall meets the
setup window of its synchronizer). After ENABLE written 0 or a loss of lock
they count from the edge on which the synchronized cause is seen.

2.2 Timing at the ports
-----------------------

Two latencies are specified. Both count ``clk_core`` cycles, and cycle 1 is
the cycle that ends with the edge of the input transfer.

===========================  ==============================================  =======
Latency                      Counted to                                      Limit
===========================  ==============================================  =======
Provide to dispatch          the cycle at whose end ``dispN_valid`` of a     10
                             dependent task rises
Declaration throughput       the next transfer, averaged over a sustained    8
                             stream of eight-event tasks
===========================  ==============================================  =======

The provide limit holds without contention: the provide is granted at once,
it clears the task's last wait, the task is the head of its queue, the bank's
dispatch register is free and ``dispN_ready`` is high. The throughput holds
while no stall of 5.5 applies. The latency from a declaration to its dispatch
is not specified, and a testbench must not depend on it.

3 Declarations
==============

3.1 References
--------------

A declaration carries up to four required and four provided events (3.1).
The references are handled one at a time, required 0 to 3 and then provided
0 to 3, and each reference is handled on its own, so a repeated event gives a
repeated wait or a second provision. Events in a counted range (7.2) are
counted, and all others are plain. The outcome of each kind of reference is
given below.

=====================  =====================================================
Reference              Outcome
=====================  =====================================================
Required, plain        waits for the last provision of the event declared
                       before it, if that provision is not yet provided
Provided, plain        a new provision, the next generation of the event
Required, counted      waits until at most N - 1 holders of the event
                       declared before it are outstanding
Provided, counted      a new holder, with the same wait as a required
                       counted reference
=====================  =====================================================

A provision is outstanding from its declaration until its provide. The
generation of the k-th provision of a plain event after a core reset is
``(k - 1) mod 16``. The generation of a holder names a slot that no other
outstanding holder of the event uses, and its value follows 4.3. A testbench
uses the generation it receives in the dispatch word.

3.2 When a task is dispatched
-----------------------------

A task is dispatched once, on the cluster link of the bank in which it was
placed, and only after both conditions below hold at the transfer.

* For every plain event it requires, the provision it waits on has been
  accepted at a provide port.
* For every counted event it references with capacity N, at most N - 1
  holders of the event declared before it are still without an accepted
  provide.

Once the conditions hold, the task is dispatched when it is the head of its
queue, the select of its bank reaches it (section 4) and its link is ready. A
task can be dispatched before an earlier declaration that it does not depend
on.

3.3 A task that requires and provides one event
-----------------------------------------------

The required reference is handled first. For a plain event the task waits for
the previous provision of the event, and its own provision is the next
generation, which later declarations of the event then wait on. The task never
waits on itself.

For a counted event both references read the same holder count. The task is a
holder and is dispatched under the counted condition of section 3.2. If it has
to wait, it carries two equal waits, and both count toward the four waits that
a queue head holds (5.2).

3.4 Acceptance
--------------

``decl_ready`` is low while the core is held or the event file is cleared
(7.5). Behind a task that the declaration stage holds for one of the causes
of 5.5 (a ninth outstanding generation of a plain event, all eight slots of
a counted event outstanding, a task with more than four waits, or no
suitable queue or append credit), the block still accepts declarations into
an input buffer of two, and reads their references on into its pipeline.
``decl_ready`` falls only when these are full: after up to four declarations
behind a task held at Decode, and up to seven of at most one reference (four
of two references) behind a task held at Place. None of these causes
depends on the state of the provide write queue.

The block holds ``8 x QUEUES`` queues, 192 in q24 and 256 in q32. A stream
of waiting tasks that each start a queue is held for want of an empty queue
only once that many queues are in use.

3.5 Bank choice
---------------

A task with no wait left at placement goes to an empty queue of the hinted
bank when the hint is valid, and its dispatch appears on that bank's link. A
testbench can rely on this for a task that references no event other than
provided plain events. The hint does not apply to a task with waits. For all
other tasks the bank is free.

4 Dispatch order
================

Within a queue, tasks are dispatched in declaration order. A queue holds only
tasks appended behind their producer, so this order also follows from the
dependencies.

Across the queues of one bank the order is free. The bank selects among its
ready heads round robin, starting after the queue selected last, so a ready
head waits for at most ``QUEUES - 1`` other dispatches of its bank, 23 in
q24 and 31 in q32. Banks dispatch independently of each other, each to its
own cluster.

5 Provides
==========

A provide names one declared provision by its tag, the event together with
the generation from the dispatch word (3.3). The cluster must provide every
provision once, after the task's dispatch. Any link may carry any provide,
whichever bank dispatched its task. Each link holds two provides, and
``provN_ready`` is low while it holds two. Up to two links are granted in
every cycle, round robin, each for its older provide. While grants are not
withheld, the older provide of a link is granted within four cycles and the
second up to four cycles after it. Grants are withheld while the write queue
is nearly full (4.4).

A provide is used only if it is accepted after the event file clearing that
followed the last core reset. While ENABLE is 0 and LOCK is 1, provides are
accepted and dropped, so that the clusters can drain (7.3).

6 Registers
===========

The register map is given in 7.2. Bits that the map does not name read 0 and
ignore writes. A write returns 0 on ``reg_rdata``.

STATUS has the fields below. The last column gives the value that a read
returns in the first access after ``rst_n`` or after test mode.

====  ===============  ======  ===========================================  ========================
Bit   Field            Access  Meaning                                      First read
====  ===============  ======  ===========================================  ========================
0     LOCK             RO      PLL locked, through a synchronizer           PLL lock
1     CORE_RUNNING     RO      core out of reset and event file cleared     0
8     CORE_RESET_SEEN  W1C     set by every core reset                      1, but 0 or 1 after test
                                                                            mode without ``rst_n``
                                                                            (section 7.3)
9     LOCK_LOST        W1C     set by every loss of lock at least 0.2 ns    0
                               long while ENABLE is 1, unless the loss
                               meets a write of ENABLE 0 (section 7.3)
====  ===============  ======  ===========================================  ========================

The outcome of each kind of access is given below.

=====================================  ====================================================
Access                                 Outcome
=====================================  ====================================================
Read of a ``clk_ref`` register         acknowledged in every state of the core
Write to a read-only register          ignored and acknowledged
Write to STATUS                        bit 8 is cleared if written 1 while the core reset,
                                       synchronized on ``clk_ref``, is low (from the third
                                       ``clk_ref`` edge after the one on which ENABLE becomes
                                       1, also during the clearing), bit 9 if written 1
                                       outside the two edges given below, other bits are
                                       ignored
Write to WQ_HIGH_WATER                 clears it, whatever the data
CONTROL, ENABLE written 1, LOCK 1      the core leaves reset and clears the event file
CONTROL, ENABLE written 1 while 1      no effect
CONTROL, ENABLE written 1, LOCK 0      ignored, ENABLE reads 0
CONTROL, ENABLE written 1 after loss   ignored on the two edges given below, ENABLE reads 0
CONTROL, ENABLE written 0              core reset (7.6)
PLL_DIV or RANGEk, ENABLE 1            ignored and acknowledged, the old value reads back
PLL_DIV, ENABLE 0                      applied, LOCK falls if the value changed
RANGEk, ENABLE 0                       applied, in effect from the next core start
Core register, core out of reset       acknowledged, including during the clearing
Core register, core in reset           held until the core leaves reset (section 6.1)
=====================================  ====================================================

LOCK and CORE_RUNNING in STATUS pass a two-stage synchronizer on ``clk_ref``,
so they follow the PLL and the core two ``clk_ref`` edges late. Every loss of
lock that holds the core also clears ENABLE, also one too short for LOCK to
show, so CONTROL reads ENABLE 0 after it (7.3.2). A CAPACITY above 8 acts as
8 and reads back as written. The counters and WQ_HIGH_WATER return to 0 at
every core reset. A counter read returns its value at one cycle during the
access.

LOCK_LOST is set, and ENABLE cleared, on the third or fourth ``clk_ref``
edge after the PLL's lock output falls (7.3.2). A STATUS read whose request
is raised four ``clk_ref`` cycles or more after the fall therefore returns
bit 9 as 1, and a CONTROL read returns ENABLE as 0. After a loss long enough
for LOCK to show, LOCK falls in STATUS on the same edge as bit 9 is set or
up to two edges earlier, so the first read that shows LOCK at 0 can still
show bit 9 at 0. After a loss that sets bit 9, bit 8 is set on the same edge
as bit 9 or one edge later. The order of the two is free for that one
``clk_ref`` cycle, and a testbench must accept a read that shows bit 9 at 1
with bit 8 still 0. Core resets leave bit 9 as it is. A loss shorter than
0.2 ns can reset the core with bit 9 left clear (section 7.3).

A write of 1 to bit 9 clears it, except when the write takes effect on the
first or second ``clk_ref`` edge after the edge on which ENABLE became 0
following a loss, whether software wrote ENABLE 0 or the block cleared it.
The set then wins and the bit stays 1, and a write of ENABLE 1 on those two
edges is ignored. A write takes effect on the ``clk_ref`` edge on which its
``reg_ack`` rises.

6.1 Core register access in reset
---------------------------------

A core register access made while the core is in reset is not acknowledged
until the core leaves reset. If ENABLE is 1 at that point, the core leaves
reset a few cycles later and the access completes. If ENABLE is 0, the access
never completes, because ENABLE cannot be written while the request is held,
and only ``rst_n`` frees the port. Software therefore reads CORE_RUNNING in
STATUS before it accesses a core register.

Every loss of lock that holds the core also clears ENABLE (section 6), so a
core access in flight at a loss waits for the core in the same way. It
completes only if the core's acknowledge has reached the register port
before the core reset clears it. Otherwise it waits, and only ``rst_n``
frees the port. A testbench must accept either outcome for an access that a
loss meets.

7 Requests that meet
====================

Where two requests meet on one event, row, queue or register, the outcome is
given below. Where the order is free, a testbench must accept either order.

7.1 Events and the event file
-----------------------------

A provide and a declaration of the same event in one cycle
   The order is free, and the result is the same either way. The provide is
   either included in the event file read of the declaration's reference or
   compared with the reference's wait afterwards (5.2, 6.4), so it counts
   exactly once. Only the time of the dispatch, or the length of a stall on a
   ninth generation, depends on the order.

Two provides to one event file row in one cycle
   Both take effect. The write queue merges them into one entry, and each
   writes only the bit of its own slot.

A declaration while the write queue is full
   The declaration proceeds at full rate, and its reads include every provide
   in the queue. The provides wait at their ports, so their latency to
   dispatch can exceed 10 cycles.

Two provides of the same tag
   This is an error of the cluster. For a plain event the second provide has
   no effect if it is accepted before generation ``g + 8`` of the event is
   provided. For a counted event every counted wait on the event counts it
   as a further release, so a holder can be admitted beyond the capacity.

A provide of a tag that is not outstanding
   This is an error of the cluster. The provide writes its slot's provide bit
   as usual (4.1). If that leaves the slot outstanding, consumers of the event
   can wait for ever and a later declaration into the slot stalls the
   declaration stage, until the next core reset. For a counted event it is
   also a release. Other events are not affected.

7.2 Queues
----------

An append to a queue whose head leaves in the same cycle
   The task lands in the head if the body is empty, and in the body
   otherwise (6.2). It is dispatched in its turn, after the task that left.

An append to a queue whose dequeue report is still on its way
   The declaration stage still counts the task that left, so it may find the
   queue full. It then places the task in an empty queue, or holds if none is
   free (5.3). No task is lost and no body row is overwritten.

An append while the bank's refills occupy its queue macros
   The task waits in the bank's append buffer. With four tasks waiting there,
   the stage has no credit for the bank and holds (5.3 rule 4).

7.3 Registers and resets
------------------------

A register access during a core reset
   Every ``clk_ref`` register is served as usual. A core register access is
   held as described in section 6.1.

A divider write with the core enabled
   Ignored and acknowledged. The divider and LOCK are unchanged.

A RANGE write with the core enabled
   Ignored and acknowledged. The ranges change only while the core is held.

ENABLE written while LOCK is 0
   Ignored. ENABLE reads 0 and the core stays in reset.

A core register access while the core is in reset
   Not acknowledged until the core leaves reset (section 6.1).

Loss of lock at the time of a register access
   A ``clk_ref`` register access completes as usual. ENABLE reads 0 after a
   loss in every order with a write of ENABLE 1, and no port opens. The
   write is refused once LOCK reads 0, and a write accepted while the lock
   output is low arms the lock catch, which sets at once, keeps the core
   in reset and clears ENABLE (a loss of lock with ENABLE at 0, below). A core
   register access that the loss meets completes or waits as given in
   section 6.1.

A loss of lock at the time of a write of ENABLE 0
   The write takes effect on the ``clk_ref`` edge on which ``reg_ack``
   rises. LOCK_LOST is set only if the lock catch's output had reached its
   synchronizer before that edge. The outcome depends on the time from the
   fall of the PLL's lock output to that edge, as given below, and is the
   same at DIV 10 and DIV 11. The bound takes the path from the lock output
   through the catch at its maximum delay (7.3.2).

   =============================  ==========
   Fall before the edge           LOCK_LOST
   =============================  ==========
   more than 0.909 ns             set
   0.909 ns or less               either
   at or after the edge           clear
   =============================  ==========

   Within 0.909 ns of the edge the loss meets the write, and the order is free, so a
   testbench must accept bit 9 either set or clear. A loss shorter than
   0.2 ns may leave bit 9 clear wherever it falls. CORE_RESET_SEEN is set
   and ENABLE reads 0 in every case. A clear of bit 9 or a write of ENABLE 1
   in the next access takes effect, because the catch and the lock-loss
   flag have fallen and left their synchronizers by the third ``clk_ref``
   edge after the write, and the next access takes effect on that edge at
   the earliest.

A loss of lock during a STATUS write that clears bit 9
   Bit 9 reads 1 afterwards in either order. If a synchronized source of
   the bit is 1 on the edge of the write, the set wins. If the loss reaches
   the register later, it sets the bit again within the time given in
   section 6.

Bits 8 and 9 written 1 together
   Each bit is cleared under its own condition, as if it were written alone.
   After a loss of lock and a write of ENABLE 0, for example, the write clears
   bit 9 and leaves bit 8 set, because the core is still in reset.

A write of 0 to bit 9
   Bit 9 is unchanged, whatever the other bits of the write.

A clear of bit 9 or a write of ENABLE 1 after a loss
   ENABLE becomes 0 on the edge that sets bit 9, or earlier when LOCK shows
   the loss. The catch is then cleared at once and the flag falls before
   the next ``clk_ref`` edge, and their synchronizers hold a 1 for at most
   two more edges. A clear of bit 9 that takes effect on the first or
   second edge after the one on which ENABLE became 0 leaves the bit set,
   and a write of ENABLE 1 on those edges is ignored. From the third edge
   on, both take effect, a write of ENABLE 1 as long as LOCK reads 1.

A loss of lock with ENABLE at 0
   Bit 9 stays clear unless ENABLE is set while the lock output is low.
   ENABLE is refused
   only from the second ``clk_ref`` edge after the one that first samples
   the fall, so a write of ENABLE 1 that takes effect on the sampling edge
   or the next is accepted, and so is one during a loss too short for LOCK
   to show. If the lock output is still low for at least 0.2 ns once the
   write arms the catch, the catch sets at once and the core stays in
   reset. Bit 9 is then set, and ENABLE cleared, on the third ``clk_ref``
   edge after the write, which is the fourth after the sampling edge at the
   latest. LOCK clears ENABLE sooner, on the second edge after the sampling
   edge, when it shows the loss.

   Software that waits for LOCK to read 1 before it sets ENABLE, as in the
   start-up of the *Kinsale-TSU integration notes* (section 7, step 3),
   never meets this case in the loss that follows a PLL_DIV write, which is
   applied only while ENABLE is 0, or in the time before the PLL first locks
   after ``rst_n``. After a PLL_DIV write this rests on the PLL's ``LOCK``
   falling within one ``clk_ref`` period of the change of its divider, one
   of the assumptions in *Kinsale-TSU cluster PLL: views* (section 6).

A loss of lock between two ``clk_core`` edges
   A loss at least 0.2 ns long sets bit 9, clears ENABLE and resets the
   core, as any other loss with ENABLE at 1, whether or not a clock edge
   samples it. A shorter loss gives one of the outcomes below, and a
   testbench must accept each of them.

   * As a longer loss.
   * Bit 9 set and ENABLE cleared by the core's lock-loss flag, when only
     the core's lock synchronizer samples the loss, on the third or fourth
     ``clk_ref`` edge after the fall.
   * LOCK read as 0 for one ``clk_ref`` cycle, ENABLE cleared and the core
     reset, with bit 8 set and bit 9 clear, when only the lock synchronizer
     of the register port samples it. STATUS and CONTROL then read as after
     a write of ENABLE 0.
   * No effect, when nothing samples it.

   In none of them does ENABLE stay at 1 while the core is held.

``rst_n`` during a loss of lock, or while bit 9 is set
   ``rst_n`` clears bit 9 and ENABLE with the rest of the ``clk_ref``
   domain, on the third ``clk_ref`` edge after its fall. The domain's reset
   rises on the second and clears the lock catch, and the core sees that
   reset on the second ``clk_core`` edge after it rises, so the lock-loss
   flag falls on the third.
   A loss inside an ``rst_n`` pulse of at least two ``clk_ref`` cycles, or
   one that meets its fall, therefore sets nothing that outlasts the reset,
   and the first STATUS read after the domain leaves reset returns bit 9 as
   0. ``rst_n`` must be held low for at least two ``clk_ref`` cycles, as in
   the start-up of the *Kinsale-TSU integration notes* (section 7, step 1).
   A shorter pulse is outside these requirements, and bit 9 is undefined
   after it, with or without a loss.

Test mode
   No register access completes while ``test_mode`` is 1, because
   ``reg_ack`` is held low. ``test_mode`` clears ENABLE and the lock catch
   at once. Bit 9 reads 0 in the first access after test mode, in every
   order in which ``rst_n`` and ``test_mode`` fall, also when it read 1
   before test mode and also after a loss just before test mode was entered
   with no ``clk_test`` edge.

   Bit 8 reads 1 in the first access after test mode when ``rst_n`` is low
   for at least two ``clk_ref`` cycles after ``test_mode`` falls. When
   ``test_mode`` falls with ``rst_n`` high and no ``rst_n`` pulse follows,
   bit 8 may read 0 until the fourth ``clk_ref`` edge after ``test_mode``
   falls, which sets it. The first access can complete on that edge and
   then returns bit 8 as 0, and a later STATUS read returns it as 1. At the
   exit the core reset seen by the register port switches from ``rst_n`` to
   the core's own reset, which is high, and the ``clk_ref`` reset is
   released on the second ``clk_ref`` edge, so a request raised at the exit
   is acknowledged on the fourth. Both paths start at ``test_mode`` and neither is timed, so the
   core reset can pass the synchronizer only after the domain has left
   reset and cleared the bit. The exit from test mode of the *Kinsale-TSU
   integration notes* (section 10) is the sequence to use. It restarts the
   block from step 1 of the start-up (section 7 of those notes), which
   holds ``rst_n`` low for at least two ``clk_ref`` cycles.

A transfer on the edge that closes the ports
   A declaration or provide accepted on the edge on which ``decl_ready`` or
   ``provN_ready`` falls is lost in the reset. ``dispN_valid`` falls one edge
   later (section 2.1), and a dispatch register that was taken and reloaded
   on the first of the two edges offers its next task until then. A dispatch
   transferred on either edge belongs to the cluster, and its provides must
   be drained before ENABLE is set again. After a fall of ``rst_n``
   ``decl_ready`` and ``provN_ready`` fall on the third ``clk_core`` edge
   and ``dispN_valid`` on the fourth, counted from the ``clk_ref`` edge on
   which the reference reset rises (section 2.1). When ``rst_n`` falls while
   the core is held draining, ``provN_ready`` falls on the fourth of those
   edges, and every provide taken until then is dropped as in the drain.

A first access after a reset
   A register request raised while the ``clk_ref`` domain is in reset is
   served once the domain leaves reset. A declaration or provide offered in
   the first cycle in which ``decl_ready`` or ``provN_ready`` is high after the
   clearing is accepted and used.

   The first STATUS read after ``rst_n`` or after test mode returns the
   values of the last column of the table in section 6, with bit 8 as given
   under test mode above. A core reset leaves
   LOCK_LOST as it is, so the first STATUS read after the core leaves reset
   returns bit 9 as it was before, which is 1 after a loss that software has
   not cleared.
