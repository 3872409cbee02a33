..
   ==========================================================================
   spec.rst                   Kinsale-TSU specification
   ==========================================================================

=====================================
Kinsale-TSU task scheduler: datasheet
=====================================

1 Overview
==========

Kinsale-TSU is the dependency-tracking task scheduler of a 128-core data-plane
processor. The control processor declares tasks on a 160-bit valid/ready link.
Each declaration carries a descriptor (entry address and argument pointer) and
up to four required and four provided events, out of 1,024 events. The
declaration stage renames every required event to the tag of its last producer
through the event file, then appends the task to one of the chained queues
held in eight banks, 24 or 32 in each bank by configuration (6.1.1). Only the
head of each queue waits on tags. Each bank dispatches at most one ready task
per cycle to its cluster of 16 cores. Cores return 14-bit provide messages,
which the scheduler broadcasts two per cycle to every queue head and to the
event file.

The method follows the renaming of task events in *A Distributed Hardware
Algorithm for Scheduling Dependent Tasks on Multicore Architectures* (section
IV, Algorithm), whose colored events are the counted events here, and the
chained queues with head-only waiting of *A graph-oriented task manager for
small multiprocessor systems* (section IV.4.1, DAG management).

The block is built in ASAP7 (SS, 0.63 V, 100 C, 5% OCV) as a top level
``kinsale_tsu`` with eight hardened ``sched_bank`` partitions, two event file
macros, sixteen queue macros and an integrated PLL. It runs ``clk_core`` at
1.0 or 1.1 GHz (7.1). It comes in two configurations, which differ only in
the number of queues per bank, the released one with 24 and a derivative
with 32 whose levels carry names of their own (6.1.1).

1.1 Fixed names
---------------

The following names are fixed by the sign-off limits.

=========================================  ===================================
Item                                       Name
=========================================  ===================================
Top level and its module                   ``kinsale_tsu``
Hardened partition (``u_bank0`` to 7)      ``sched_bank``
32-queue top and partition levels          ``kinsale_tsu_q32``, ``sched_bank_q32``
Main clock, PLL output, 1.0 or 1.1 GHz     ``clk_core``
Reference clock, 100 MHz                   ``clk_ref``
Scan shift clock, 100 MHz                  ``clk_test``
Modes                                      ``func``, ``shift``
PLL, event file macro, queue macro         ``cluster_pll``, ``sram_1r1w_128x64``, ``fakeram_256x64``
=========================================  ===================================

2 Top-level ports
=================

Every valid/ready link transfers a word on a rising ``clk_core`` edge at which
both valid and ready are high. Every link output is driven from a flop, and
every link input is captured by a flop after at most a small enable or select
gate. The sender may raise valid without waiting for ready, and must hold the
word and valid until the transfer. The receiver may raise or lower ready in any
cycle.

The port budgets of the table are the external delays in ``func``, measured
from the clock at the block's registers (see 7.4).

============================  ====  ==========  =========  ================================================
Port                          Dir   Width       Clock      Function
============================  ====  ==========  =========  ================================================
``decl_valid``                in    1           clk_core   declaration valid (550 ps)
``decl_ready``                out   1           clk_core   declaration ready
``decl_data``                 in    160         clk_core   declaration word (3.1)
``dispN_valid``, N = 0 to 7   out   1           clk_core   dispatch valid to cluster N (400 ps)
``dispN_ready``               in    1           clk_core   cluster N can take a task
``dispN_data``                out   80          clk_core   dispatch word (3.2)
``provN_valid``, N = 0 to 7   in    1           clk_core   provide valid from cluster N (450 ps)
``provN_ready``               out   1           clk_core   provide ready
``provN_data``                in    14          clk_core   provide word (3.3)
``clk_core_out``              out   1           clk_core   forwarded clk_core for the link flops outside
``reg_req``                   in    1           clk_ref    register request (4.5 ns)
``reg_write``                 in    1           clk_ref    1 for a write
``reg_addr``                  in    16          clk_ref    byte address
``reg_wdata``                 in    32          clk_ref    write data
``reg_ack``                   out   1           clk_ref    acknowledge, one cycle
``reg_rdata``                 out   32          clk_ref    read data, valid with reg_ack
``clk_ref``                   in    1                      100 MHz reference, PLL input
``clk_test``                  in    1                      scan shift clock, 100 MHz
``rst_n``                     in    1           async      reset of both domains, active low
``test_mode``                 in    1           static     1 in scan test
``scan_en``                   in    1           clk_test   scan shift enable
``scan_in``                   in    8           clk_test   scan chain inputs
``scan_out``                  out   8           clk_test   scan chain outputs
``VDDPLL``, ``VSSPLL``        pwr                          PLL supply from its own bump pair
============================  ====  ==========  =========  ================================================

The cluster, provide and declaration flops outside the block are clocked from
``clk_core_out``. It leaves the ``clk_core`` tree at the latency of the block's
own link registers, so the port budgets describe a real relation between the
two sides.

3 Link words
============

3.1 Declaration word
--------------------

=========  ===========================================================
Bits       Field
=========  ===========================================================
31:0       entry address
63:32      argument pointer
73:64      required event 0 (then 83:74, 93:84, 103:94 for events 1 to 3)
113:104    provided event 0 (then 123:114, 133:124, 143:134 for 1 to 3)
147:144    required valid mask, bit k for required event k
151:148    provided valid mask, bit k for provided event k
154:152    bank hint
155        bank hint valid
159:156    reserved, written as 0 and ignored
=========  ===========================================================

An event field whose mask bit is 0 is empty, and its value is ignored. The
references of one task are handled in the order required 0 to 3, then provided
0 to 3, skipping empty ones. A task that requires and provides the same event
therefore waits on the previous producer of that event.

3.2 Dispatch word
-----------------

=========  ===========================================================
Bits       Field
=========  ===========================================================
31:0       entry address
63:32      argument pointer
67:64      generation of provided event 0 (then 71:68, 75:72, 79:76)
=========  ===========================================================

The generation field of an empty provided slot is 0. The core returns each
provision as a provide message built from the event it declared and the
generation that it received here.

3.3 Provide word and tags
-------------------------

A tag names one declared provision. It is ``{generation[3:0], event[9:0]}``,
and the provide word is the tag itself: bits 9:0 hold the event and bits 13:10
the generation. A provide is broadcast without any lookup.

4 Event file
============

4.1 Generation slots
--------------------

Each event has eight generation slots. Generation ``g`` uses slot ``g[2:0]``
and has the phase ``~g[3]``. The event file keeps two bytes for every event:
the declaration byte ``D`` (the phase last declared in each slot) and the
provide byte ``P`` (the phase last provided in each slot). A slot is
outstanding while ``D[s] != P[s]`` and free while they are equal. Both bytes
are 0 after the event file is cleared.

* Declaring generation ``g`` in slot ``s`` sets ``D[s]`` to ``~g[3]``, which is
  a flip of a free slot.
* A provide of tag ``{g, e}`` sets ``P[e][g[2:0]]`` to ``~g[3]``. The write needs
  no read, and a late write of an older phase can never free a newer
  generation in that slot.

4.2 Plain events
----------------

For a plain event, ``D`` is an eight-bit Johnson count of the generations
declared. The last generation declared is decoded from ``D``: with ``D[7] = 0``
it is the number of ones in ``D`` minus one, modulo 16 (so ``D = 0`` decodes to
15); with ``D[7] = 1`` it is 7 plus the number of zeros in ``D``.

* A required plain event whose last generation ``g`` is outstanding gives the
  task a tag wait on ``{g, e}``. A free last slot means the event is provided,
  and no wait is given.
* A provided plain event takes generation ``g + 1`` (modulo 16). Its slot must
  be free. If it is still outstanding (a ninth outstanding generation), the
  declaration stage stalls until that slot is provided.

4.3 Counted events
------------------

Events inside one of four counted ranges (7.2) are counted. A range has a
capacity ``N`` from 1 to 8. The holder count of a counted event is the number
of its outstanding slots, ``popcount(D ^ P)``.

* A provided counted event makes the task a holder. It takes the lowest free
  slot ``s``, flips ``D[s]``, and receives the generation ``{~D_new[s], s}``,
  where ``D_new`` is the declaration byte after the flip. With ``c`` holders
  outstanding before it, it is admitted at once if ``c < N``. Otherwise it gets
  a counted wait for ``c - N + 1`` releases. If all eight slots are
  outstanding, the declaration stage stalls until one is free.
* A required counted event takes no slot. It gets the same counted wait,
  ``c - N + 1`` releases, if ``c >= N``, and no wait otherwise.
* Every provide of a counted event is a release. A counted wait matches the
  event alone, whatever the generation, and counts each release down once.
  The wait is satisfied at zero.

Each release is counted exactly once by every counted wait that was given
after the release's slot was read as outstanding. Releases that the event file
read already included are never counted again (6.4).

A task must not provide one counted event more times than its capacity ``N``.
Its later provisions would then wait for releases of its own earlier ones,
which come only after the task is dispatched, so the task would never run and
its slots would never be freed. Such a declaration is a programming error,
and the scheduler does not detect it.

4.4 Storage and the write queue
-------------------------------

The event file is two ``sram_1r1w_128x64`` macros on ``clk_core``. Row
``e[9:3]`` holds events ``8r`` to ``8r + 7``, and event ``e`` occupies bits
``8 e[2:0] + 7`` down to ``8 e[2:0]``. One macro holds every ``D`` and is written
only by the declaration stage. The other holds every ``P`` and is written only
by provides, through a write queue that merges provides to one row into one
entry. Every read of the provide macro is merged with the queue, newest entry
first, so a read sees every provide that has entered the queue. The
declaration stage forwards its own declaration writes to later references of
the same row.

The provide arbiter withholds all grants while the write queue is nearly
full, so the queue never overflows.

The write queue has six entries. A provide merges into the newest entry when
that entry holds its row, and otherwise takes a new entry, so one row can
have several entries and a read merges them newest first. The queue is nearly
full when its level after the next edge, with one entry drained and the
provides in B0 added, reaches four. A read also sees the entry that the
macro writes on the read edge, because the macro returns the old row then.

After every core reset both macros are written with zeros, all 128 rows in 128
cycles, and ``decl_ready`` and the ``provN_ready`` outputs stay low until the
clearing ends.

5 Declaration stage and placement
=================================

5.1 Throughput
--------------

The stage handles one event reference per cycle. A task with ``k`` references
takes ``max(k, 1)`` cycles, and the first reference of the next task follows
at once. Placement is pipelined behind the references, so a stream of
eight-event tasks is accepted at one task every eight cycles when no stall
applies. Tasks keep this rate also when one placement follows another into
the same bank, as long as the bank has append credit (5.3).

Declarations enter an input buffer of two entries ahead of the reference
register. A declaration can therefore be accepted before the last reference
of the task ahead is read, and after an idle cycle the next acceptance can
come sooner than ``max(k, 1)`` cycles after the task ahead.

5.2 Waits and the assembly buffer
---------------------------------

A task collects its waits in an assembly buffer of eight wait slots while its
references are read. From each reference's read until the task leaves the
stage, the buffer compares every wait with both broadcast ports in every
cycle: a tag wait is cleared by its tag, and a counted wait is decremented by
every provide of its event.

A task leaves the stage only with at most four waits left, because a queue
head holds four. A task with more waits stays in the stage, comparing
broadcasts, until enough are satisfied. This cannot deadlock, because every
wait is on a provision of an earlier task, which is already queued.

A read includes exactly the provides that left B0 before the read's data
cycle, and each wait made from it compares with B0 in that data cycle. A
release in B0 at the read is therefore counted once, by the compare, and
never by both the read and the compare.

5.3 Placement rule
------------------

The stage keeps the occupancy of all ``8 x QUEUES`` queues itself (192 or 256,
6.1.1). An append counts at once, and a bank's dequeue report counts when it
arrives, so the stage's view is never more optimistic than the bank's. It also
keeps a credit counter for each bank's append buffer (6.3), and a tail table
of eight entries holding the provided tags, bank and queue of recently
appended tasks that are still the tail of their queue. A task is placed as
follows.

1. A task with no wait goes to an empty queue, in the hinted bank if a hint
   is given.
2. A task with one to three waits, all tag waits on provisions of one task
   that is still the tail of its queue, is appended behind that tail if the
   queue holds fewer than eight tasks.
3. Every other task, including every task with a counted wait, goes to an
   empty queue.
4. If no suitable queue is free, or the bank has no append credit, the stage
   stalls.

Without a hint, empty queues are sought round robin over the banks, starting
after the bank that received the last such task, and the lowest empty queue
among the ``QUEUES`` of that bank is taken. A hinted placement does not move
the round-robin pointer. The tail table keeps the eight latest appended
tasks that have provisions, and replaces its entries in turn. An entry also
dies when another task is appended to its queue, or when its queue becomes
empty. Every append replaces its queue's tail entry, so a task that provides
nothing leaves its queue with no tail entry. A task whose chained queue
already holds eight tasks is placed by rule 3.

5.4 Append word
---------------

The stage sends one shared append word to all banks, with one valid bit for
each bank.

=========  ===========================================================
Bits       Field
=========  ===========================================================
5:0        queue number
69:6       descriptor (entry address in 37:6, argument pointer in 69:38)
85:70      generations of the four provisions, as in the dispatch word
149:86     four waits of 16 bits each, wait k in bits ``86 + 16k + 15`` to ``86 + 16k``
=========  ===========================================================

A wait is ``{valid, counted, value[3:0], event[9:0]}``. For a tag wait
(``counted = 0``) the value is the generation, so bits 13:0 are the tag. For
a counted wait the value is the number of releases still needed, from 1 to 8
(8 is written as 0).

5.5 Pipeline
------------

A task passes the steps below in order. Read and Decode run once for every
reference and follow each other by one cycle, because the macros return a row
on the edge after the read. Place and Append run once for every task and
overlap the references of the next task.

========  ==========================================================================
Step      Work
========  ==========================================================================
Accept    ``decl_data`` is captured when ``decl_valid`` and ``decl_ready`` are high
Read      the next non-empty reference is selected, matched against the four
          counted ranges, and row ``e[9:3]`` of both event file macros is read
Decode    the provide row is merged with the write queue and the declaration row
          with the stage's own pending writes, the slots are decoded (4.2, 4.3),
          the new ``D`` byte is written and the wait or generation is stored
Place     the placement rule (5.3) is applied to the task's waits, using the tail
          table, the queue occupancy and the append credits
Append    register A0 drives the append word and the valid bit of the chosen bank
========  ==========================================================================

In normal operation the stage reads one reference in every cycle. The next
declaration is accepted while the last reference of the current task is read,
so its first reference follows at once (5.1). Every wait held anywhere in the
stage is compared with B0 in every cycle until the task is loaded into A0. From
then on the broadcast travels beside the append word and is compared at
landing (6.4). The cycle counts of Place and Append are left to the
implementation, as long as 5.1 and 6.4 hold.

The stage stops in the cases below, and resumes in the cycle after the cause
is gone. The step that holds keeps its task, while the steps before it go on
filling: the references of later tasks are read on into the reference
register, the data and rename stages and two skid entries, and declarations
into the input buffer. ``decl_ready`` falls only when these are full. Up to
four declarations behind a task held at Decode, and up to seven of at most
one reference (four of two references) behind a task held at Place, are
accepted before ``decl_ready`` falls.

* A provided plain event whose next slot is outstanding, or a provided counted
  event with all eight slots outstanding, holds at Decode until a provide of
  that slot enters the write queue.
* A task with more than four waits after its last reference holds at Place
  until at most four remain (5.2). The assembly buffer holds the waiting
  task, so the references read behind it wait in the rename stages.
* A task that finds no suitable queue, or no append credit in the bank it
  needs, holds at Place (5.3 rule 4).

6 Bank
======

6.1 Queues
----------

Each bank holds ``QUEUES`` queues of eight tasks. The head of each queue sits
in flops with its four waits, descriptor and generations. The other seven
entries sit in two ``fakeram_256x64`` macros at the same row, ``7q + k`` for
body slot ``k`` of queue ``q``: one holds the waits (at most three tag waits)
and generations, the other the descriptor. ``QUEUES`` may be set from 24 to
36, the most that 256 rows hold (11).

6.1.1 Configurations
~~~~~~~~~~~~~~~~~~~~

The block is built in two configurations, which differ in ``QUEUES`` alone.
The released configuration, q24, has the 24 queues that the sizing of
section 11 chose. The derivative, q32, has the 32 that the statement of work
plans. The value stands once for each configuration, as ``QUEUES`` in the
package ``kinsale_config_pkg`` of ``rtl/config/q24.sv`` or
``rtl/config/q32.sv``, which ``kinsale_pkg`` reads. ``make`` builds q24 by
default and q32 with ``CONFIG=q32`` (``make CONFIG=q32 bench``, for
example), and the testbench takes the count from the same package.

The figures that follow from the count are listed below.

==========================================================  ======  ======
Item                                                        q24     q32
==========================================================  ======  ======
Queues per bank, ``QUEUES``                                 24      32
Queues and occupancy counters in the block, ``8 x QUEUES``  192     256
Rows used in each queue macro, ``7 x QUEUES``               168     224
Most dispatches ahead of a ready head, ``QUEUES - 1``       23      31
Queue number in the append word and dequeue report          6 bits  6 bits
==========================================================  ======  ======

The bound on a ready head follows from the bank's round-robin select among
its ``QUEUES`` heads (6.5), and counts dispatches of the other queues of its
bank (*Kinsale-TSU ports and registers*, section 4).

Nothing else differs. Ports, word formats, the register map, the 18 macros,
the pipeline, clocks, modes and port budgets are the same in both, and so is
every latency of this datasheet. Provide to dispatch takes six cycles in
both (6.6). q24's levels are ``sched_bank`` and ``kinsale_tsu``, unchanged
by the second configuration. q32's levels are ``sched_bank_q32`` and
``kinsale_tsu_q32``, built from the same modules. Each configuration has
its own sign-off and run records. q32's hand-off names its two macros
``sched_bank_q32`` and ``kinsale_tsu_q32`` in the netlist, LEF, Liberty,
GDS and SPEF, so that both configurations can stand in one library
(*Kinsale-TSU integration notes*, section 11).

6.2 Landing
-----------

An arriving task goes straight into its queue's head if the head and body are
empty, or if the head's task leaves in that cycle and the body is empty.
Otherwise it joins the body. In the arrival cycle its waits are compared with
the bank's broadcast input register before they are stored. A head that
is being refilled counts as occupied.

6.3 Append buffer and credits
-----------------------------

The queue macros are single-port. A refill read takes priority over an append
write, so body appends wait in an append buffer of four entries. The bank
returns one credit pulse for every arriving task once it no longer needs a
buffer entry: at landing for a head landing, and when its row is written for a
body landing. Credits that free in the same cycle are counted, and
leave at most one pulse per cycle. The declaration stage starts with four credits for each bank. A
refill whose row is still in the append buffer is served from the buffer.

6.4 Broadcast alignment
-----------------------

The append word and the broadcast pass the same number of registers between
the declaration stage and the bank. The bank compares an arriving task with its
broadcast input register in the arrival cycle, and the head compares in every
later cycle. Together with the assembly buffer (5.2) this makes every wait see
every later provide exactly once: never twice, and never none.

6.5 Heads, ready and dispatch
-----------------------------

Each head compares its waits with both broadcast ports in every cycle. A tag
wait clears on its tag. A counted wait counts down once for each port that
carries its event, and clears at zero. It stops at zero and clears
even when two releases meet a count of one. A head is ready when it is valid and no
wait is left. In one cycle the bank evaluates the ready heads, selects one
round robin and loads the dispatch register, whenever the dispatch register is
empty or is taken in that cycle. The selected head leaves, the next body entry
is read into it (snooping the broadcast while it is read), and the bank
reports the dequeue (queue number and valid) to the declaration stage.

6.6 Provide to dispatch
-----------------------

Each provide link ends in an input buffer of two entries in the spine,
beside its bank, and ``provN_ready`` is low while the buffer holds two
provides. The provide arbiter grants up to two waiting links in every cycle,
round robin over the eight links, and loads their older provides into ports
0 and 1 of the broadcast register B0. B0 feeds the write queue of the provide macro (4.4)
and the compare of the assembly buffer (5.2). The spine register B1 and the
bank input register B2 carry the broadcast to every bank. Each head compares
its waits with B2 in every cycle, and an arriving task compares with B2 once,
in its landing cycle (6.4). A head whose last wait clears is ready in the next
cycle, and the select loads it into the dispatch register in that cycle.

Without contention, a provide at the block's port reaches the dispatch of a
dependent task at its bank's port in the cycles below, for the farthest bank.
The limit is 10 cycles.

=====  ===============================================
Cycle  Stage
=====  ===============================================
1      provide input register
2      arbitration and broadcast register
3      spine repeater register
4      bank broadcast input register
5      head wait compare and clear
6      ready evaluation, select, dispatch register
=====  ===============================================

The path takes six of the ten cycles. The other four are kept for registers
that timing closure may add on the spine. A register added to the broadcast
path must be matched by one on the append path, because 6.4 relies on equal
counts.

The older provide of a link is granted within four cycles while grants are
not withheld, since two of the eight links are served in every cycle, and
the second up to four cycles after it. From idle, all eight links offering
provides back to back give 16 provides taken by the second cycle, then two
a cycle. The write
queue accepts two provides per cycle and writes one merged row per cycle.

6.7 Bank ports
--------------

The bank's ports are listed below. All are on ``clk_core`` except the scan
ports. Every input is registered inside the bank except ``disp_ready``, which
enables the dispatch register.

============================  ====  =====  ===============================================
Port                          Dir   Width  Function
============================  ====  =====  ===============================================
``clk_core``                  in    1      clock (``clk_test`` in shift)
``core_reset``                in    1      synchronous reset, active high
``link_open``                 in    1      0 holds ``disp_valid`` low
``append_valid``              in    1      append word valid for this bank
``append_word``               in    150    shared append word (5.4)
``append_credit``             out   1      one pulse per freed append credit
``bcast_valid``               in    2      broadcast port valid, port 1 in bit 1
``bcast_tag``                 in    28     broadcast tags, port 1 in bits 27:14
``dequeue_valid``             out   1      a head left
``dequeue_queue``             out   6      its queue
``disp_valid``                out   1      cluster link
``disp_ready``                in    1      cluster link
``disp_data``                 out   80     dispatch word
``test_mode``                 in    1      scan test
``scan_en``                   in    1      scan shift enable
``scan_in``                   in    4      scan chain inputs
``scan_out``                  out   4      scan chain outputs
============================  ====  =====  ===============================================

6.8 Partition budgets
---------------------

Every path between a bank and the top is shared out at the bank's port. Both
levels count from the mean clock arrival at the bank's registers (7.4). The
30 ps of setup uncertainty comes off the 909 ps period once, and the rest
is split into a budget outside the bank, which the bank's constraints and
sign-off configuration give as the port's input or output delay, and the
share that the bank keeps inside. The minimum delay outside is 0 ps at every
port, so each level meets hold on its own side of the port.

The spine ports are driven by the top's spine registers, which are the append
register A1, the broadcast register B1 and the core reset and ``link_open``
registers. The dequeue reports and credits are captured in one spine register
(8.2). The top's side of each such path is a register's clock-to-output delay
or setup at SS, about 60 ps, and up to about 300 um of repeated M7 at about
1 ps/um, some 360 ps in all. It is given 550 ps. The other 190 ps cover the
detour round the PLL halo (9.1) and the skew between the spine registers and
the bank's registers, at most 100 ps (10.1), which comes off the top's share
because both shares count from the bank's clock. The bank keeps
909 - 30 - 550 = 329 ps. The top's side is mostly wire, which does not
shrink with the period, so the 91 ps of the 1.1 GHz grade come off the
bank's share, which the released bank's layout meets (run grade_20), and so
does the 32-queue bank's (run bank_q32). The shares are the same in both
configurations, because the 32-queue bank grows away from the spine
(*Kinsale-TSU integration notes*, section 13).

The cluster link leaves the bank's outer edge, which lies 8.64 um inside the
block's side edge, and reaches the ``dispN_*`` pins through the top's port
buffers. The block's budget outside is 400 ps (2), and the top is given
50 ps for the buffer and the wire, so the bank's budget outside is 450 ps and
it keeps 909 - 30 - 450 = 429 ps. ``disp_ready`` is not registered in the
bank (6.7), so its share ends at the enable of the dispatch register.

``test_mode`` is constant in both modes, so no path from it is timed. The
scan ports carry the spine budget of 550 ps in both modes. In ``func`` the
bank keeps 329 ps on them, and in ``shift``, where ``clk_test`` has a period
of 10,000 ps, it keeps 10000 - 30 - 550 = 9,420 ps. ``scan_en`` is held at 0
in ``func``, so only ``shift`` times it. At the top, ``scan_en`` at 0 holds
every scan flop on its D input, so setup from the block's ``scan_in`` pins
is false in ``func`` and only their hold is timed there. The top's 150 ps of
such a path (400 ps outside the block, 329 ps in the bank) would not cover
the 400 um of spine from the bottom edge to banks 6 and 7. The shares of the
bank's ports are listed below.

======================================  =====  ============  =================
Port group                              Dir    Outside (ps)  Inside (ps)
======================================  =====  ============  =================
``disp_valid``, ``disp_data``           out    450           429
``disp_ready``                          in     450           429
``append_valid``, ``append_word``       in     550           329
``append_credit``                       out    550           329
``bcast_valid``, ``bcast_tag``          in     550           329
``core_reset``                          in     550           329
``link_open``                           in     550           329
``dequeue_valid``, ``dequeue_queue``    out    550           329
``test_mode``                           in     not timed     not timed
``scan_en``                             in     550           9,420 in ``shift``
``scan_in``                             in     550           329, in ``shift``
                                                             9,420
``scan_out``                            out    550           329, in ``shift``
                                                             9,420
======================================  =====  ============  =================

The block's own ports are shared out in the same way at its edge, counted from
the mean clock arrival at the block's registers, with the budgets outside of
section 2. A declaration's share runs from its pin to its input register at
the bottom of the spine. A provide's share covers the wire from the side edge
across its bank on the top's M6 tracks (9.4), about 110 um to the spine's edge
with 24 queues and 130 um with 32, and on to its input register in the spine.
A cluster link's share is split between the top's port buffer and the bank as
above. The shares inside the block are listed below.

==========================  ==========  ============  =================
Port group                  Clock       Outside (ps)  Inside (ps)
==========================  ==========  ============  =================
``decl_*``                  clk_core    550           329
``provN_*``                 clk_core    450           429
``dispN_*``                 clk_core    400           479 (50 top, 429
                                                      bank)
``reg_*``                   clk_ref     4,500         5,470
``scan_in``                 clk_core    400           setup not timed
``scan_out``                clk_core    400           479
``scan_*``, ``shift``       clk_test    400           9,570
==========================  ==========  ============  =================

7 Clocks, resets and registers
==============================

7.1 Clocks
----------

``cluster_pll`` multiplies ``clk_ref`` by its divider setting ``DIV``, which
the PLL_DIV register holds, to give ``clk_core``. The block runs at either of
the two settings below. PLL_DIV accepts writes only while ENABLE is 0, so a
divider other than the reset value is written before ENABLE is set (7.2).

=====  ============  ========  ===============================
DIV    ``clk_core``  Period    PLL_DIV
=====  ============  ========  ===============================
10     1.0 GHz       1,000 ps  reset value
11     1.1 GHz       909 ps    written before ENABLE is set
=====  ============  ========  ===============================

Both levels of each configuration are constrained and signed off with a
``clk_core`` period of 909 ps, tighter than the specification's limit of
1.0 ns, so one layout serves both settings. The faster one suits a system
with DDR5-8800 memory, whose cluster fabric runs at a quarter of its
4,400 MHz clock. That setting needs the PLL to lock at DIV 11 and to keep
its jitter there within the 15 ps of the setup uncertainty. The statement of
work gives the PLL as a x10 output, so both are assumptions of this design
that the analog team must confirm (*Kinsale-TSU cluster PLL: views*,
section 6). Until then, 1.0 GHz at DIV 10 is the setting that rests on the
statement of work alone. The port budgets of section 2 are absolute times,
so the block keeps 91 ps less of each ``clk_core`` port path than at a
period of 1,000 ps, and the partition budgets share out the shorter period
(6.8).

The paths between ``clk_ref`` and ``clk_core``, and the paths from the
PLL's ``LOCK`` output to its synchronizers and to the set pin of the lock
catch (7.3.2), have a maximum delay of one constrained ``clk_core`` period,
909 ps. The lock output is thus timed like every other crossing, not
declared false. ``rst_n`` has a maximum delay of two periods, 1,818 ps, to
the first stage of the reference reset synchronizer, the only register that
it reaches outside test mode. None of these paths is checked for hold.
The catch's set and clear pins are checked for recovery and removal
against its ``clk_ref`` clock at SS and FF, from the arm, which is a
``clk_ref`` path. The kit's set-to-clear checks between the two pins are
timed as well, because both pins move when the arm moves.

Both configurations constrain ``clk_ref`` at its own period of 10 ns, and
both sign off their power on the workload run at DIV 11 on the 100 MHz
reference, which gives ``clk_core`` its constrained 909 ps. Until release
2.1 the released configuration, q24, constrained ``clk_ref`` at 9.09 ns
and signed off its power at DIV 10 with the reference at 9.09 ns, because
sign-off takes the activity at the constraint's clock. The testbench takes
the divider from its plusarg ``+pll_div`` (10 by default) and writes it
before ENABLE, and its list of runs holds the workload, latency, registers
and resets runs at DIV 11 as well, in both configurations.

In scan shift (``test_mode`` = 1) a clock mux at each root selects
``clk_test``, at 100 MHz, for both domains and the PLL is bypassed.

7.2 Registers
-------------

The register port runs on ``clk_ref``. A request is held with its address,
write flag and data until ``reg_ack`` is high for one cycle, and a new request
may follow in the next cycle. ``reg_rdata`` is valid with ``reg_ack``, and is
0 for a write. For a ``clk_ref`` register, ``reg_ack`` rises on the second
``clk_ref`` edge that samples ``reg_req`` high, and the access takes effect on
that edge, so an access takes effect three edges after the one before at the
earliest. Addresses are byte addresses of 32-bit registers. An unmapped
address reads 0, ignores writes and is acknowledged at once. An unaligned
address is unmapped, also inside the mapped pages.

===========  ==================  ======  =======  ===================================================
Address      Name                Domain  Access   Fields
===========  ==================  ======  =======  ===================================================
0x0000       ID                  ref     RO       0x4B545355
0x0004       CONTROL             ref     RW       [0] ENABLE, reset 0, cleared by a loss of lock
0x0008       STATUS              ref     RO/W1C   [0] LOCK, [1] CORE_RUNNING, [8] CORE_RESET_SEEN (W1C),
                                                  [9] LOCK_LOST (W1C)
0x000C       PLL_DIV             ref     RW       [7:0] DIV, reset 10
0x0010+4k    RANGEk, k = 0 to 3  ref     RW       [9:0] BASE, [19:10] SIZE, [23:20] CAPACITY
0x0100       TASKS_DECLARED      core    RO       tasks accepted on the declaration link
0x0104       TASKS_DISPATCHED    core    RO       tasks dispatched by all banks
0x0108       PROVIDES            core    RO       provides broadcast
0x010C       WQ_HIGH_WATER       core    RO/W     most write queue entries in use, any write clears it
===========  ==================  ======  =======  ===================================================

* ENABLE can be set only while LOCK is 1. It is cleared whenever the
  synchronized LOCK is 0, and by every loss of lock that sets LOCK_LOST or
  holds the core (7.3.2), so a loss of lock always leaves the core held
  until software sets ENABLE again.
* PLL_DIV and RANGEk ignore writes while ENABLE is 1.
* RANGEk resets to 0, which turns the range off. Bits that the table does
  not name read 0 and ignore writes.
* A range covers events BASE to BASE + SIZE - 1 (events above 1,023 are not
  covered). SIZE 0 or CAPACITY 0 turns the range off, and a CAPACITY above 8
  acts as 8. Where ranges overlap, the lowest-numbered range applies.
* CORE_RUNNING is 1 while the core domain is out of reset and its event file
  is cleared. CORE_RESET_SEEN is set by every core reset.
* LOCK_LOST is set by every loss of lock at least 0.2 ns long while
  ENABLE is 1, which also clears ENABLE and resets the core (7.3.2). A loss
  that falls just before a write of ENABLE 0 takes effect meets the write,
  and may leave it clear. A shorter loss may reset the core and leave it
  clear. A loss with ENABLE at 0, such as the one after a PLL_DIV write,
  leaves it clear unless a write of ENABLE 1 is accepted while the lock
  output is low. A write of 1 clears it, except on the two ``clk_ref``
  edges after the one on which ENABLE became 0 following a loss.
* WQ_HIGH_WATER is the largest number of write queue entries in use after
  any ``clk_core`` edge since the last write to it or the last core reset,
  from 0 to 6.
* The counters are 32 bits and wrap. Registers of the core domain are reached
  through a request and acknowledge handshake with synchronizers in both
  directions. A core access is not acknowledged while the core domain is in
  reset, so software reads STATUS first.
* Only the aligned addresses 0x0100 to 0x010C reach the core domain. Every
  other address is served in the ``clk_ref`` domain.

7.3 Resets
----------

``rst_n`` is asynchronous to both clocks and is sampled only by the
two-stage reference reset synchronizer on ``clk_ref``. Its output resets
the ``clk_ref`` domain, and it reaches ``clk_core`` through the two-stage
release synchronizer, so both edges of ``rst_n`` take effect on each
domain's own clock edges. The reference reset rises on the second
``clk_ref`` edge after ``rst_n`` falls, and the ``clk_ref`` registers take
their reset state on the third. The domain leaves reset two ``clk_ref``
edges after ``rst_n`` rises. The core sees the reference reset on the second
``clk_core`` edge after the ``clk_ref`` edge on which it rises, and stops
running there. It is released only after that reset has cleared ENABLE, so
it stays held after every ``rst_n`` pulse until software sets ENABLE. Each
count is one edge more when the edge of ``rst_n`` meets the first stage's
setup window. All logic uses synchronous resets, because ASAP7 scan flops
have no asynchronous reset.

The ``clk_core`` domain is running while the reference reset is low,
ENABLE and LOCK are 1 and the lock-loss flag of 7.3.2 is clear. The three
reach ``clk_core`` through synchronizers of the same length, and LOCK is gated
with the lock catch of 7.3.2 before its synchronizer. When the domain stops
running, ``decl_ready`` and every ``provN_ready`` are cleared on the next
edge, each bank closes its link on the same edge, and ``dispN_valid`` falls
and the core reset is asserted on the edge after (7.6). No transfer
therefore completes on an edge at which the logic behind a port is in
reset. This assumes that the PLL keeps its output running while lock is
lost. A core reset discards every queued task and clears the event file.

While ENABLE is 0 and LOCK is 1, every provide is accepted and dropped, with
``provN_ready`` high, so that the clusters can drain. No ``dispN_valid`` is
raised and ``decl_ready`` is low. Software must drain or reset the clusters
before it sets ENABLE again.

In ``test_mode`` the reset, release, lock and ENABLE synchronizers are held
clear and left out of scan, and the logic takes its reset from ``rst_n``
directly.

7.3.1 Leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~

Scan shift leaves every scanned flop with shift data, the port registers
included. The block leaves test mode closed in every order in which
``rst_n`` and ``test_mode`` fall, with no edge needed in between. Two groups
of registers are kept out of scan for this, and both take their reset state
asynchronously while ``test_mode`` is 1.

* The run control of the core domain (the registered core reset, the link
  state, the drain state and the lock-loss flag) and ENABLE. The core domain
  therefore leaves test mode in reset, and stays there until software sets
  ENABLE, as after ``rst_n``. The lock catch of 7.3.2 is cleared through its
  arm as soon as ``test_mode`` rises, together with ENABLE.
* One qualifier register at each level and domain. Each link output that
  offers or accepts a transfer is the AND of its port register and the
  qualifier. The qualifier opens one edge after the logic behind the port
  has left reset, or, for ``provN_ready``, has started to drain. By then the
  reset has cleared the port register.

=============================  ==================================  =============================================
Qualifier                      Masks                               Opens one edge after
=============================  ==================================  =============================================
top, ``clk_core``              ``decl_ready``, ``provN_ready``     the core reset ends, or the drain starts
top, ``clk_ref``               ``reg_ack``                         the ``clk_ref`` reset ends
bank, ``clk_core``             ``disp_valid``, ``dequeue_valid``,  the bank's registered reset and its
                               ``append_credit``                   ``core_reset`` input are both low
=============================  ==================================  =============================================

In normal operation each qualifier closes no earlier than its port registers
are cleared, so the ports behave as in 7.5. The qualifier flops have an
asynchronous clear on ``test_mode`` alone, which is constant in both modes,
so no path from an input reaches an output. The bank relies on the top to
hold ``core_reset`` high when test mode ends.

The lock catch is a state flop kept out of scan as well, because the kit has
no scan flop with an asynchronous set, and its set gate and inverters are
not tested by scan. The other registers of the ``clk_ref`` domain, but for
the synchronizer stages kept out of scan, are scan flops, and those with a reset take it
synchronously, CORE_RESET_SEEN and LOCK_LOST among them. The reference reset
synchronizer is held in reset while ``test_mode`` is 1, so the domain stays
in reset for at least two ``clk_ref`` edges after every exit from test mode,
in every order, and those edges clear them.

7.3.2 Loss of lock and LOCK_LOST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A loss of lock is taken asynchronously by the lock catch, a flop of
``clock_reset`` that stands beside the PLL's pin edge (9.5). It is the
kit's ``DFFASRHQNx1``, instantiated with its gate and two inverters in the
cell wrapper ``lock_catch``. It is clocked by the ``clk_ref`` root and its D
input takes its own state, so it holds its value between a set and a clear.
The catch is armed while ENABLE's own flop is 1, the ``clk_ref`` domain is
out of reset and ``test_mode`` is 0. One ``OR2x2`` of the lock output and
the inverted arm drives the active-low set pin, so the catch is set while
the lock output is low and the catch is armed. The arm drives the
active-low clear pin, so the catch is cleared whenever it is not armed. The
set dominates, and no buffer stands between the PLL's ``LOCK`` pin and the
gate.

The catch's output passes a two-stage synchronizer on ``clk_ref``, whose
output sets LOCK_LOST and clears ENABLE in ``reg_port``. The core's lock
synchronizer takes the lock output gated with the catch (locked and not
caught), so a caught loss holds the core within three ``clk_core`` edges,
however short the loss. The lock-loss flag of ``clock_reset`` is set on a
``clk_core`` edge at which the core's lock synchronizer shows the PLL
unlocked while its ENABLE synchronizer shows ENABLE at 1, and holds the
core in reset until ENABLE is 0 in the core domain. It reaches ``reg_port``
through a two-stage synchronizer of its own, whose output also sets
LOCK_LOST and clears ENABLE. The flag is thus a second source, and because
it clears ENABLE, ENABLE never stays at 1 while a loss holds the core.

While ENABLE is 1, every loss of lock at least 0.2 ns long at the PLL's
``LOCK`` pin sets LOCK_LOST, clears ENABLE and resets the core, so
CORE_RESET_SEEN is set too. This holds whether or not a ``clk_core`` or
``clk_ref`` edge samples the loss. A loss while ENABLE is 0, while ``rst_n``
is low or while ``test_mode`` is 1 sets nothing, because the catch is then
not armed and the flag needs ENABLE at 1 in the core domain.

The shortest loss that is caught follows from the kit's timing of the set
path. The set is released when the lock output rises, at any phase of
``clk_ref``, and the kit checks the recovery and removal of the set pin
against the clock only while D is 0 (its condition ``!D * RESETN``). The
set must therefore last until the flop's own state has reached D through the
output inverter, so that a release at any phase leaves the flop set. That is
longer than the set pin's minimum pulse width. The gate narrows a low pulse
by the amount by which its fall delay exceeds its rise delay. The terms
below are read from the kit's tables at SS and FF, for either gate input,
with an edge of 20 to 80 ps on the lock output (*Kinsale-TSU cluster PLL:
views*, section 6), 1.44 fF on the set pin, 2.88 fF on QN and 5.76 fF on
the output inverter, which drives D and the catch's output net.

==============================================================  =======  =======
Term                                                            SS (ps)  FF (ps)
==============================================================  =======  =======
``OR2x2``, lock output to set pin, fall delay less rise delay   7.9      5.0
``DFFASRHQNx1``, set pin to QN, worst clock and D state         82.2     36.1
``INVx2``, QN to D, rising                                      40.4     16.9
``DFFASRHQNx1``, setup of D, taken as its lead on the release   33.9     10.9
Sum                                                             164.4    68.9
Sum with 5% OCV                                                 172.6    72.3
``DFFASRHQNx1``, minimum pulse width of the set pin             55.0     28.2
==============================================================  =======  =======

The SS sum governs, and the datasheet states 0.2 ns as the shortest loss
that is caught. The figure of the routed layout, with its own loads, is
given in the *Kinsale-TSU integration notes* (section 9.1).

A loss shorter than 0.2 ns may or may not set the catch. If it does not,
the core's lock synchronizer may still sample it, and the flag then sets
LOCK_LOST and clears ENABLE. If only the ``clk_ref`` lock synchronizer
samples it, LOCK reads 0 for one ``clk_ref`` cycle, the block clears ENABLE
and resets the core, and LOCK_LOST stays clear. If nothing samples it,
nothing happens. In every case in which such a loss holds the core, ENABLE
is cleared by the fourth ``clk_ref`` edge after the fall.

LOCK_LOST is a scan flop with a synchronous reset, and ENABLE is out of scan
with an asynchronous clear on ``test_mode`` (7.3.1). Each takes its next
value at each ``clk_ref`` edge from the first row of its table that applies.
LOCK_LOST follows the table below.

==============================================  ===========================
Condition                                       LOCK_LOST
==============================================  ===========================
Scan shift                                      previous flop of its chain
``clk_ref`` domain in reset                     0
Catch or flag synchronizer output is 1          1
STATUS written with bit 9 at 1                  0
Otherwise                                       unchanged
==============================================  ===========================

A set thus wins over a clear in the same cycle, as for CORE_RESET_SEEN, and
bit 9 clears independently of bit 8. Core resets leave LOCK_LOST as it is.
ENABLE follows the table below.

==============================================  ===========================
Condition                                       ENABLE
==============================================  ===========================
``test_mode`` is 1                              0, at once
``clk_ref`` domain in reset                     0
LOCK, synchronized on ``clk_ref``, is 0         0
Catch or flag synchronizer output is 1          0
CONTROL written                                 bit 0 of the write data
Otherwise                                       unchanged
==============================================  ===========================

The delay from a fall of the PLL's ``LOCK`` output is derived in the table
below for both settings of 7.1, with ``clk_ref`` at 10 ns and every path
from the lock output, and from the core reset and the flag to their
``clk_ref`` synchronizers, at its bound of 909 ps. Core edges are counted
from the fall, and reference edges from the moment the signal reaches its
synchronizer. Times are in ns after the fall of a loss at least 0.2 ns
long. The two rows of the flag alone apply to a shorter loss that only the
core's lock synchronizer samples.

===============================================  ==========  ================  ================
Step                                             Edge        DIV 10            DIV 11
===============================================  ==========  ================  ================
Catch output reaches its synchronizer                        0 to 0.909        0 to 0.909
Catch synchronizer, first stage takes it         clk_ref 1   0 to 10.909       0 to 10.909
Catch synchronizer output rises                  clk_ref 2   10.000 to 20.909  10.000 to 20.909
LOCK_LOST set, ENABLE cleared                    clk_ref 3   20.000 to 30.909  20.000 to 30.909
Core lock synchronizer, first stage takes it     clk_core 1  0 to 1.909        0 to 1.818
Core lock synchronizer output falls              clk_core 2  1.000 to 2.909    0.909 to 2.727
Lock-loss flag set, ports closed                 clk_core 3  2.000 to 3.909    1.818 to 3.636
Core reset asserted                              clk_core 4  3.000 to 4.909    2.727 to 4.545
Core reset reaches its ``clk_ref`` synchronizer              3.000 to 5.818    2.727 to 5.454
CORE_RESET_SEEN set                              clk_ref 3   23.000 to 35.818  22.727 to 35.454
Flag alone, reaches its synchronizer                         2.000 to 4.818    1.818 to 4.545
Flag alone, LOCK_LOST set and ENABLE cleared     clk_ref 3   22.000 to 34.818  21.818 to 34.545
===============================================  ==========  ================  ================

LOCK_LOST is therefore set, and ENABLE cleared, on the third or fourth
``clk_ref`` edge after the fall, the fourth when the first of them comes
before the catch's output reaches its synchronizer. Without wire delay, as
in simulation, it is the third. Bit 9 reads 1 in every STATUS read whose
request is raised four ``clk_ref`` cycles or more after the fall. The core
reset reaches its synchronizer later than the catch's output by less than
one ``clk_ref`` period, so CORE_RESET_SEEN is set on the same edge as
LOCK_LOST or on the next. A first stage that resolves a marginal sample one
edge late adds one cycle of its own clock, which silicon can show and
simulation does not. Unless software clears ENABLE first, each source stays
at 1 until ENABLE has been cleared and the clear has reached it, so its
synchronizer always sees it.

Once ENABLE is 0, whether software wrote it or the block cleared it, the
arm clears the catch at once. The flag falls on the third ``clk_core`` edge
after the ``clk_ref`` edge on which ENABLE became 0, and its fall reaches
the synchronizer at most 4.818 ns after that edge at DIV 10 with both
crossing paths at their bound. Both sources have thus
fallen before the next ``clk_ref`` edge, and their synchronizers hold a 1
for at most two more edges. After a loss, a clear of bit 9 that takes
effect on the first or second ``clk_ref`` edge after the one on which ENABLE
became 0 leaves the bit set, and a write of ENABLE 1 on those edges is
ignored. From the third edge on, both take effect. A register access that
follows the one which wrote ENABLE 0 takes effect on the third edge at the
earliest (*Kinsale-TSU ports and registers*, section 6), so a clear or a
write of ENABLE 1 in the next access succeeds.

A write of ENABLE 0 takes effect on a ``clk_ref`` edge, and the arm falls
just after it. The catch's synchronizer takes the catch's output on that
edge, and the catch's output reaches it at most 0.909 ns after the fall
(the first row of the table above). The flag reaches its synchronizer at
least 2.000 ns after the fall (1.818 ns at DIV 11), and a fall after the
edge leaves both sources to end before the next edge. A fall more than
0.909 ns before the edge therefore sets LOCK_LOST, at both settings, and a
fall at or after the edge is a loss with ENABLE at 0, which sets nothing.
A fall in between meets the write, and the order is free. LOCK_LOST may
then stay clear although CORE_RESET_SEEN is set. Either outcome is correct,
since the core is reset and ENABLE is 0 in both. Without wire delay, as in
simulation, the window closes to the setup time of the synchronizer's
first stage. A loss shorter than 0.2 ns may leave LOCK_LOST clear wherever
it falls.

A loss with ENABLE at 0 sets nothing. ENABLE is refused only once LOCK has
passed the ``clk_ref`` synchronizer, so a write of ENABLE 1 that takes
effect on the ``clk_ref`` edge that first samples the fall, or on the next,
is accepted, and so is one during a loss too short for LOCK to show. If the
lock output is still low for at least 0.2 ns once the write arms the
catch, the catch sets at once, the core stays in reset, and LOCK_LOST is set and ENABLE cleared on
the third ``clk_ref`` edge after the write, which is the fourth after the
sampling edge at the latest. LOCK clears ENABLE sooner, on the second edge
after the sampling edge, when it shows the loss. Software that waits for
LOCK before it sets ENABLE (the integration notes, section 7) never writes
ENABLE during the loss after a PLL_DIV write or at start-up. After a
PLL_DIV write this rests on the PLL's ``LOCK`` falling within one
``clk_ref`` period of the change of ``DIV``, which is one of the assumptions
in *Kinsale-TSU cluster PLL: views* (section 6).

``rst_n`` clears LOCK_LOST and ENABLE with the rest of the ``clk_ref``
domain, on the third ``clk_ref`` edge after its fall (7.3). The domain's
reset rises on the second and takes the arm down with it, so the catch is
cleared then. The core sees that reset on the second ``clk_core`` edge
after it rises, through its release synchronizer, and the flag falls on the
next edge. The catch's synchronizer and the core's flag are flushed before
the ``clk_ref`` domain leaves reset, so a loss inside an ``rst_n`` pulse, or
one that meets its fall, leaves LOCK_LOST clear in the first access after
it. ``rst_n`` must be held
low for at least two ``clk_ref`` cycles, and LOCK_LOST is undefined after a
shorter pulse.

While ``test_mode`` is 1 the flag is held clear asynchronously, like ENABLE,
and the catch is cleared through its arm. LOCK_LOST and the second stages
of both synchronizers are scan flops and hold shift data in test mode. The
first stages are out of scan, like that of every synchronizer, and take the
cleared flag and catch. The ``clk_ref`` domain stays in reset for at least
two edges after every exit from test mode (7.3.1), which clears LOCK_LOST
and flushes both synchronizers, so LOCK_LOST leaves test mode clear, also
after a loss just before test mode was entered. The outcome where a loss
meets a register access, ``rst_n`` or test mode is given in *Kinsale-TSU
ports and registers* (section 7.3).

7.4 Timing references
---------------------

Port budgets count from the mean clock arrival at the block's registers. The
``clk_core_out`` port is taken from the clock tree at that latency.

7.5 Ports in reset
------------------

No port completes a transfer while the logic behind it is in reset. The table
below gives the state of every port in each case. The core is held whenever
ENABLE, as synchronized on ``clk_core``, is 0, or the lock is lost there.
The lock is lost in the core domain while LOCK gated with the lock catch,
as synchronized on ``clk_core``, is 0, or while the lock-loss flag is set
(7.3.2). The event file clearing (4.4) follows every core reset.

==========================  =============  ================  ================  ================
Port                        ``rst_n`` low  Core held,        Core held,        Event file
                                           lock lost         ENABLE 0, LOCK 1  clearing
==========================  =============  ================  ================  ================
``decl_ready``              0              0                 0                 0
``dispN_valid``             0              0                 0                 0
``dispN_data``              undefined      undefined         undefined         undefined
``provN_ready``             0              0                 1                 0
``provN_valid``, ``_data``  ignored        ignored           accepted and      ignored
                                                             dropped
``reg_ack``                 0              clk_ref           clk_ref           every register
                                           registers only    registers only
``clk_core_out``            PLL output     PLL output        PLL output        PLL output
==========================  =============  ================  ================  ================

The port registers take these states on the edges given in 7.6, since they
have no asynchronous reset in the functional mode. At power-up, with
``rst_n`` low, ``reg_ack`` is undefined until ``clk_ref`` has given three
edges. Counted from the second ``clk_ref`` edge, on which the reference
reset rises, ``decl_ready`` is undefined until ``clk_core`` has given three
edges, and ``provN_ready`` and ``dispN_valid`` until it has given four.
``provN_ready`` takes one edge more than ``decl_ready`` because its flop
also takes the drain state. The PLL gives ``clk_core`` as soon as
``clk_ref`` runs (8.3).

``decl_valid``, ``decl_data`` and ``dispN_ready`` are ignored in every case
of the table. A register request raised while the ``clk_ref`` domain is in
reset is held by the requester and served once the domain leaves reset.

7.6 Reset of one domain
-----------------------

A core reset starts in one of three ways, listed below. Each cause is seen on
``clk_core`` at the output of its synchronizer: ``rst_n``, as the
reference reset, at the release synchronizer, ENABLE 0 at the ENABLE
synchronizer, and a loss of lock at the
lock synchronizer or the lock-loss flag (7.3.2). ``decl_ready`` and every
``provN_ready`` fall on the first ``clk_core`` edge after the one on which
the cause is seen, and ``dispN_valid`` and the core reset on the second.
For ``rst_n`` these are the third and fourth ``clk_core`` edges after the
``clk_ref`` edge on which the reference reset rises, which is the second
``clk_ref`` edge after the fall, or the third when the fall meets the first
stage's setup window.

A transfer that completes on the closing edge of its port is taken by the
logic behind the port and then lost in the reset. A dispatch register that
is taken and reloaded on the closing edge of ``decl_ready`` offers its next
task for one more cycle, and a cluster can take it on the next edge. The
bank is reset later, so that task belongs to the cluster like one taken on
the closing edge. When ``rst_n`` falls while the core is held draining
(ENABLE 0, LOCK 1), ``provN_ready`` stays high until the fourth
``clk_core`` edge after that ``clk_ref`` edge, and every provide taken until
then is dropped as in the drain.

==================  ==================================  ===================================
Cause               ``clk_ref`` domain                  Core domain ends reset when
==================  ==================================  ===================================
``rst_n`` low       reset, ENABLE 0                     ``rst_n`` is high, LOCK is 1 and
                                                        software sets ENABLE
Loss of lock        runs, ENABLE cleared,               LOCK is 1 again and software
                    CORE_RESET_SEEN set, LOCK_LOST      sets ENABLE
                    set unless the loss meets a
                    write of ENABLE 0 or is shorter
                    than 0.2 ns (7.3.2)
ENABLE written 0    runs, CORE_RESET_SEEN set           software sets ENABLE
==================  ==================================  ===================================

Every loss of lock that holds the core also clears ENABLE, whether or not
LOCK shows it, so the core never waits with ENABLE at 1. LOCK_LOST tells
software that a loss, not its own write of ENABLE 0, reset the core. The
exceptions are a loss that meets a write of ENABLE 0, and a loss shorter
than 0.2 ns that only ``clk_ref`` samples, which resets the core with
LOCK_LOST left clear (7.3.2).

A core reset discards every queued task, the task in every dispatch register
and every provide on its way to the broadcast. Its core-domain registers
return to 0. When the reset ends, the event file is cleared in 128 cycles, and
the ports open on the first edge after the clearing. ``decl_ready`` and every
``provN_ready`` rise on the 134th ``clk_core`` edge after the ``clk_ref`` edge
on which ENABLE becomes 1. CORE_RUNNING follows through the ``clk_ref``
synchronizer.

The ``clk_ref`` domain is reset only by ``rst_n``. Its registers take their
reset state on the third ``clk_ref`` edge after ``rst_n`` falls, and the
domain leaves reset two ``clk_ref`` edges after ``rst_n`` rises (7.3). It
keeps running through every core reset, so the register port serves every
``clk_ref`` register during a core reset. CORE_RESET_SEEN is set in every
cycle in which the core reset, passed through a synchronizer on ``clk_ref``,
is asserted. It therefore reads 1 after ``rst_n``. A write of 1 clears it
whenever that synchronized core reset is low, which is from the third
``clk_ref`` edge after the one on which ENABLE becomes 1, during the event
file clearing too.

8 Implementation
================

8.1 Modules
-----------

The RTL is in ``rtl/``, one module per file. SRAMs, clock gates, clock muxes,
synchronizers and the PLL sit behind wrappers. The top's units are listed
below, with the bank's units under ``sched_bank``.

=======================  ==========================================================
Module                   Function
=======================  ==========================================================
``kinsale_tsu``          top level: port registers, spine registers, banks, PLL
``decl_stage``           declaration input, references, event file, placement, append
``event_file``           the two event file macros, write queue and clearing
``provide_input``        provide port registers, drain while held
``provide_arbiter``      two grants per cycle, round robin, broadcast register
``reg_port``             register port and clk_ref registers
``core_regs``            core-domain registers behind the handshake
``clock_reset``          clock muxes, reset synchronizers, lock catch, run and link control
``sched_bank``           one bank: landing, heads, select, body, append buffer
``clock_gate``           integrated clock gate wrapper
``sync_bit``             two-stage synchronizer wrappers
``lock_catch``           cell wrapper of the lock catch, its set gate and inverters
``ef_sram``              wrapper of ``sram_1r1w_128x64``
``queue_sram``           wrapper of ``fakeram_256x64``
=======================  ==========================================================

8.2 Declaration stage interface
-------------------------------

``decl_stage`` takes the declaration link from the top ports, reads and writes
the event file, and drives the shared append word (register A0). It sees the
broadcast register of the provide arbiter (B0) and feeds the write queue from
it. The spine adds one register to the append word (A1) and to the broadcast
(B1), and the bank adds its input registers (A2, B2), so both paths have the
same length from the stage to the bank's landing compare (6.4). Dequeue reports
and credits return to the stage through one spine register.

============================  ====  =====  ===============================================
Port                          Dir   Width  Function
============================  ====  =====  ===============================================
``clk_core``                  in    1      clock
``core_reset``                in    1      synchronous reset, active high
``link_open``                 in    1      0 holds ``decl_ready`` low
``clearing``                  out   1      event file clearing after reset
``decl_valid``                in    1      declaration link
``decl_ready``                out   1      declaration link
``decl_data``                 in    160    declaration word
``bcast_valid``               in    2      broadcast register B0
``bcast_tag``                 in    28     broadcast register B0, port 1 in bits 27:14
``wq_almost_full``            out   1      the arbiter withholds grants
``wq_level``                  out   4      write queue entries in use
``range_base``                in    40     BASE of ranges 0 to 3, 10 bits each
``range_size``                in    40     SIZE of ranges 0 to 3
``range_capacity``            in    16     CAPACITY of ranges 0 to 3
``append_valid``              out   8      one valid bit per bank
``append_word``               out   150    shared append word (5.4)
``dequeue_valid``             in    8      dequeue reports, bank k in bit k
``dequeue_queue``             in    48     their queues, 6 bits per bank
``append_credit``             in    8      credit pulses, bank k in bit k
``task_accepted``             out   1      pulse per accepted declaration
============================  ====  =====  ===============================================

The range inputs are static: they change only while the core domain is held
in reset.

8.3 Macro pins and models
-------------------------

``sram_1r1w_128x64`` has a read port and a write port, each with its own
clock pin, both driven from ``clk_core``. A read on a rising ``r0_clk`` edge
with ``r0_ce_in`` high returns the row on ``r0_rd_out`` after that edge, and
the output holds until the next read. A read and a write of one row on the
same edge return the old row. A write on a rising ``w0_clk`` edge with
``w0_ce_in`` and ``w0_we_in`` high writes the bits whose ``w0_wmask_in`` bit
is 1. The contents are unknown at power-up.

==================  ====  =====
Pin                 Dir   Width
==================  ====  =====
``r0_clk``          in    1
``r0_ce_in``        in    1
``r0_addr_in``      in    7
``r0_rd_out``       out   64
``w0_clk``          in    1
``w0_ce_in``        in    1
``w0_we_in``        in    1
``w0_addr_in``      in    7
``w0_wd_in``        in    64
``w0_wmask_in``     in    64
==================  ====  =====

``fakeram_256x64`` is the kit's single-port macro (``clk``, ``ce_in``,
``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``). A read
returns the row after the edge, and the output is unknown after an edge
without ``ce_in``. A write on the same edge returns the old row. Its clock
pin draws the same energy on every edge, enabled or not, so the wrapper
``queue_sram`` clocks it through a clock gate whose enable is ``ce_in``
(``test_mode`` opens the gate). The macro therefore sees no edge without
``ce_in``, and its output holds the last row read until the next access.
The bank reads ``rd_out`` only in the cycle after a read.

``cluster_pll`` has the pins ``REF``, ``CLK``, ``LOCK`` and ``DIV[7:0]``, all
on one edge, and the supply pins ``VDDPLL`` and ``VSSPLL``. Its behavioural
model gives ``CLK`` at ``DIV`` times the frequency of ``REF``, measured over
the last reference period, and keeps ``CLK`` running at all times once
``REF`` runs. ``LOCK`` rises after 32 reference cycles with an unchanged
``DIV`` from 6 to 12, and falls at once when ``DIV`` changes. With ``DIV``
outside 6 to 12 the PLL never locks. A testbench can force a loss of lock
through the package ``cluster_pll_ctrl``: while its bit ``drop_lock`` is 1,
``LOCK`` is 0, and it relocks 32 reference cycles after ``drop_lock`` returns
to 0. While its bit ``lock_glitch`` is 1, ``LOCK`` is 0 but the count goes
on, so ``LOCK`` returns as soon as the bit falls, as after a loss shorter
than a reference period. The model can also hold ``LOCK`` low for a chosen
time from a chosen moment, to place a loss of any length at any phase of
the two clocks (7.3.2).

8.4 RTL freeze
--------------

The RTL in ``rtl/`` is frozen at commit 62b6a35, from which the runs bank_10
and top_09 are built. A later change to the RTL needs a reason from a
sign-off report, the design review or a failing test, and is listed in this
section with its commit and reason.

=======  ================================================================  ==========================================
Commit   Change                                                            Reason
=======  ================================================================  ==========================================
01810c4  Run control and ENABLE held in reset through test mode and kept   The routed bank's test-mode run failed in
         out of scan. Port qualifiers on every link valid and ready        gate-level simulation (bank_10): when
         output (7.3.1).                                                   ``rst_n`` and ``test_mode`` fell together,
                                                                           ``dispN_valid`` was high from shift data
                                                                           at the first functional edges.
fe6ca8d  Each queue macro clocked through a clock gate enabled by the      The power at TT on the workload (bank_11):
         macro's enable (8.3).                                             the two macros' clock pins drew 5.63 mW of
                                                                           the bank's 10.82 mW, and the workload never
                                                                           enabled them.
9125eb7  One adder of +1 or -1 for each occupancy counter, which an        The top's synthesized cells by unit: the
         append and a dequeue of one queue in one cycle never both         occupancy counters took 7,079 of 25,712
         move.                                                             cells; the change takes 2,054 off and was
                                                                           proved equal to the former RTL.
34aee1f  LOCK_LOST in ``reg_port`` as a scan flop with a synchronous       LOCK_LOST and both stages of its
         reset, set from a two-stage synchronizer of the core's            synchronizer stood on no scan chain in
         lock-loss flag, whose first stage is out of scan (7.3.1,          release 1.3, so scan tested none of them
         7.3.2). Nothing seen at the ports or registers changes.           (design review, L1).
         The scan chains hold two more top flops, LOCK_LOST and the
         second stage of its synchronizer, both on chain 0.
8899230  ``QUEUES`` taken from the package ``kinsale_config_pkg`` of the   The 32-queue configuration (6.1.1). The
         configuration, 24 in q24 and 32 in q32 (6.1.1).                   synthesized netlists of q24's two levels
                                                                           are unchanged.
=======  ================================================================  ==========================================

After each of the first three changes equivalence, mutants, coverage, the
scan shift simulations of both levels and the four-state run were run again
(runs bank_11 and top_10 for the first, bank_13 and top_14 for the others).

The fourth change is covered by the runs below. The scan runs use the routed
netlists of both levels (``runs/scan_lock_lost.rst``).

===========================  ==================================================
Run                          Result
===========================  ==================================================
``make bench``               12 of 12 testbench runs pass in four states
``make bench-verilator``     the same 12 runs pass in Verilator
``make lock-lost-equiv``     the register port is proved equal to that of
                             release 1.3 with its LOCK_LOST patch applied,
                             with ``test_mode`` tied to 0, and the proof fails
                             with ``test_mode`` free, where only release 1.3
                             clears LOCK_LOST from it. ``clock_reset.sv`` and
                             ``kinsale_tsu.sv`` are byte for byte those of
                             release 1.3 with the patch applied.
``make top-scan-sim``        LOCK_LOST and the second stage of its
                             synchronizer, on chain 0, are loaded and
                             captured with ``rst_n`` low and high, and bit 9
                             reads 0 after the exit from test mode in all
                             three orders
``make top-scan-sim-fault``  fails on the netlist with LOCK_LOST's reset clear
                             removed, as it must
``make lock-reset-sim``      the core leaves reset only with LOCK synchronized,
                             after power-up, a loss of lock and a change of
                             the divider
===========================  ==================================================

Release 1.3, which added LOCK_LOST without a change to ``rtl/``, is rebuilt
from its commit 6c31a9f. Release 2.0 takes LOCK_LOST into the RTL and lays
the block out again for its clock (7.1).

Release 2.2 changes the RTL again, in the clock and reset logic alone, to
add the lock catch (7.3.2), at commit 7353c8b. The runs below were made on
it in both configurations.

===========================  ==================================================
Run                          Result
===========================  ==================================================
``make bench``               17 of 17 testbench runs pass in four states,
                             the lock-loss cases in resets, testmode and
                             their DIV 11 runs among them
``make bench-verilator``     the same 17 runs pass in Verilator
``make lock-lost-equiv``     the top is proved equal to that of release 2.1
                             with ENABLE, LOCK_LOST and the first stage of
                             the core's lock synchronizer cut free, and the
                             proof fails on a lock-loss flag that no longer
                             holds itself
``make lock-reset-sim``      a loss of 0.5 ns between ``clk_core`` edges
                             resets the core and sets LOCK_LOST
===========================  ==================================================

9 Floorplan
===========

9.1 Arrangement
---------------

The block is a vertical spine with four mirrored pairs of banks beside it.
Banks 0 and 1 form the bottom pair and banks 6 and 7 the top pair, with the
even banks on the left. The right-hand banks are mirrored about the vertical
axis, so every bank faces the spine with the same pin edge. The register port,
the declaration stage and the event file sit at the bottom of the spine,
close to the pins they serve. The PLL sits at the spine's centre, with the
provide arbiter just below it, and the spine's buses pass it in two channels
beside its halo.

Each provide link enters on the block's side edge beside its bank and crosses
over the bank on the reserved M6 tracks to its input register in the spine.
Each dispatch link leaves the bank's outer edge straight to the block's pins.

9.2 Pin sides
-------------

The block's pins are placed on the edges below. The top edge carries no pins.

==============  ===========================================================
Edge            Pins
==============  ===========================================================
Bottom          ``decl_*``, ``reg_*``, ``clk_ref``, ``clk_test``, ``rst_n``,
                ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                ``clk_core_out``
Left            ``dispN_*`` and ``provN_*`` for N = 0, 2, 4, 6, within the
                height of bank N
Right           ``dispN_*`` and ``provN_*`` for N = 1, 3, 5, 7, within the
                height of bank N
==============  ===========================================================

The ``provN_*`` pins take the middle third of bank N's height, at least 34
um from either channel, so that the link's shortest route to the spine runs
straight over the bank on its open M6 tracks. The ``dispN_*`` pins may take
the whole height.

The bank's pins are placed on two edges. Every port of 6.7 except the
cluster link sits on the edge that faces the spine, with ``clk_core`` at its
middle. ``disp_valid``, ``disp_ready`` and ``disp_data`` sit on the outer edge.

9.3 Sizes
---------

The sizes below are estimates from the specification and the kit's cell
sizes. They will be replaced by the figures of the first synthesis. The bank
is sized from its flops, since every flop is a scan flop (``SDFHx1``, 1.35 x
0.27 um) and the heads dominate. The flop count for 32 queues is derived in
the table below.

=========================================================  ======
Item                                                       Flops
=========================================================  ======
Heads, 32 x 145 (waits, descriptor, generations, valid)    4,640
Queue state, 32 x about 10 (count and body pointers)       320
Append and broadcast input registers (A2, B2)              181
Append buffer, 4 x (row, two 64-bit words, valid)          548
Dispatch register                                          81
Select, dequeue report, credit                             25
Total                                                      5,795
=========================================================  ======

The other 16,200 of the 22,000 cells are taken at about 0.085 um2 each. The
outline follows from the utilization target of 52%, counted as cells and
macros over the core area.

============================================  ===================
Item                                          Estimate
============================================  ===================
Flops, 5,795 x 0.3645 um2                     2,112 um2
Other cells, 16,200 x 0.085 um2               1,377 um2
Queue macros, 2 x 16.72 x 42.0 um             1,404 um2
Core area at 52%                              9,412 um2
Bank outline (360 rows of 0.27 um)            97.2 x 97.2 um
Spine width (PLL, two halos, two channels)    30 + 12 + 28 = 70 um
Channels between pairs                        8 um
Block outline                                 264.4 x 412.8 um
============================================  ===================

The spine's width is set by the PLL row rather than by its cells, so the top
logic and the two event file macros fill only a small share of the spine.

The layout replaced these estimates. With 24 queues the bank synthesizes to
18,721 cells and 4,571 flops. A first core of 93.312 x 95.04 um, sized at 52%
from the synthesized netlist, came to 56.8% once routed (run bank_07),
because the clock tree, buffering and hold repair add about 5% to the cell
area after placement. The core was then sized from the routed cells, at
98.496 x 99.36 um, and holds them at 48.9% when placed and 51.0% when routed
(die 101.952 x 103.68 um, run bank_08). The block outline that follows from
it, with 8.64 um channels and a 70.848 um spine, is 292.032 x 444.96 um (run
top_07).

With fewer cells after the clock tree and repair (11), the core was narrowed
to 95.04 x 99.36 um (55 x 1.728 by 46 x 2.16 um, die 98.496 x 103.68 um),
which holds the routed cells and macros at 51.6% (run bank_13). The height
stays, because the die's height must stay a whole number of the top's M6
pitch, which only steps of 8.64 um keep, and a core 8.64 um lower would
leave 6.72 um between the stacked macros. The block outline follows at
285.12 x 444.96 um (run top_14).

Release 1.2 puts 30 groups of spare cells, 56.9 um2, into each bank (the
integration notes, section 12). The 41 um2 that 95.04 um left under 52% could
not hold them with the routed cells' spread from run to run, so the core is
one step of 1.728 um wider, 96.768 x 99.36 um (die 100.224 x 103.68 um), and
holds cells, spares and macros at 51.4% (run bank_14). The block outline
follows at 288.576 x 444.96 um, 128,405 um2, which is 1,538 um2 more than in
release 1.1 and all of it for the spares (run top_15).

These are the outlines of q24. The 32-queue bank keeps the height of
103.68 um and is widened by 12 steps of 1.728 um, to 120.96 x 103.68 um at
51.4% (run bank_q32). Its block is 330.048 x 444.96 um, 146,858 um2, with
the spine, the PLL's place and the channels as in q24 (run top_q32). Both
outlines are derived in the *Kinsale-TSU integration notes* (section 13.1).

9.4 Routing layers
------------------

The layers are used as below. Pitches are those of the kit's track
definitions.

=====  ====  ======  ===================================================
Layer  Dir   Pitch   Use
=====  ====  ======  ===================================================
M1     V     36 nm   cells
M2     H     36 nm   cells and rails
M3     V     36 nm   bank and top signals
M4     H     48 nm   bank and top signals, macro pins
M5     V     48 nm   bank and top signals
M6     H     64 nm   bank signals, every third track over a bank is the
                     top's
M7     V     64 nm   top only, spine buses
M8     H     80 nm   power
M9     V     80 nm   power and bumps
=====  ====  ======  ===================================================

A bank of 97.2 um height has 1,518 M6 tracks, and 506 of them are left to the
top. The provide link of its cluster needs 16 of them.

In the layout the bank is 103.68 um high and has 1,620 M6 tracks. Those
within a wide-metal spacing (0.072 um) of its M6 supply straps stay with the
bank, which leaves 1,368, and every third of these (455) carries a blockage
of one wire's width across the bank from the floorplan on. The bank's
abstract obstructs M1 to M6 but leaves those tracks open, each with a
spacing on both sides, and its M6 obstruction counts as one wire's width
for spacing, since the bank's wires beside the tracks are plain ones. The
top's M6 grid starts from its core's lower edge, so that it falls on every
bank's grid. The top's router is not bound to the open tracks, but with the
provide pins in the middle of their bank's height (9.2) the tracks give the
provide links their shortest route, and the run record gives the links'
wire length by layer.

Only the wires that must pass the PLL row cross it. Their count is derived
below.

============================================  =====
Wires across the PLL row                      Count
============================================  =====
Append word and bank valid bits               158
Broadcast ports                               30
Dequeue reports of banks 4 to 7               28
Append credits of banks 4 to 7                4
Provide links of clusters 4 to 7              64
Reset, link control, scan and test            about 30
Total                                         about 314
============================================  =====

A channel of 14 um holds 218 M7 tracks, so the two channels carry the crossing
wires at 72% of their M7 tracks. M5 adds 291 tracks in each channel, shared
with the spine's own cells, and the top may also use M7 over the banks.

9.5 PLL
-------

``cluster_pll`` (30 x 30 um) is placed at the spine's centre with its pin edge
facing down. A halo of 6 um surrounds it, holding no cells and no signal wire
on any layer. The one exception is the PLL's own pin wires, which reach its
eleven signal pins on M5 through a corridor in the lower halo that opens only
towards the pins. The core power straps stop at the halo as well, so only the
PLL's own supply straps run over it. The root clock mux and the first stage
of the ``clk_core`` tree sit just below the halo, beside the ``CLK`` pin.
The lock catch of 7.3.2 and its set gate sit just below the halo beside the
``LOCK`` pin, so that the lock output reaches the set gate on a short stub
with no buffer, and the catch's output, not the raw lock output, runs on to
its synchronizer (integration notes, section 9.1).

10 Clocks and power
===================

10.1 Clock tree
---------------

The ``clk_core`` tree starts at the PLL's ``CLK`` pin, passes the root clock
mux, and runs up and down the spine to the eight bank clock pins. The tree is
symmetric about the PLL row, because the pairs mirror each other about it
(0 and 1 with 6 and 7, 2 and 3 with 4 and 5), so only the near and far pairs
need balancing. The insertion delay is shared out as below.

=============================================  ===============
Segment                                        Budget
=============================================  ===============
PLL output to the bank clock pins (top)        about 310 ps
Bank clock pin to the bank's registers         about 280 ps
PLL output to any register                     at most 590 ps
Skew across partitions                         at most 100 ps
=============================================  ===============

A bank tree at SS needs 250 to 280 ps for its registers, about 4,600 with
24 queues and 5,800 with 32. The top builds its tree with each bank clock
pin taken as a sink with 280 ps behind it, and places its own registers
within 100 ps of the bank's, so every register of the block sees the clock
between 490 and 590 ps after the PLL output. ``clk_core_out`` is taken from the tree at
the mean latency of the registers (7.4).

``clk_ref`` enters on the bottom edge and drives the register port there and
the PLL's ``REF`` pin at the spine's centre. In ``shift`` the root muxes
select ``clk_test`` for both domains.

Inside the bank each queue macro's clock gate stands beside the macro's
clock pin and is fed by a buffer of its own from the tree net that brings
the macro's clock nearest the registers' mean arrival. Once the tree is
built, the flops of each scan chain are put in order so that those of one
clock net follow each other. Each run of flops is laid from the chain's
end so far: of the clock nets whose nearest flop lies within 10 um of the
nearest net's, the latest that the clock reaches no later than the net
before, or else the latest of all, and its flops each time the nearest
left. Shift paths between two leaves, which see the skew between them,
then number about 400 in the bank instead of 3,300, and a third of them
have the later clock at the capturing flop.

10.2 Power grid and IR drop
---------------------------

M8 and M9 carry the core supply over the whole block except the PLL and its
halo. They are fed from core bumps on a regular array, and connect through M7
to each bank's own grid, which ends at M6. The PLL is fed from one dedicated
``VDDPLL``/``VSSPLL`` bump pair beside it.

The drops of the two levels add, so the core rails' limit of 2.5% is shared
out between them. The limits at the nominal 0.7 V supply are given below.

====================================  ======  =========
Net and level                         Limit   At 0.7 V
====================================  ======  =========
``VDD``, ``VSS``, top grid            2.0%    14.0 mV
``VDD``, ``VSS``, bank grid           0.5%    3.5 mV
``VDDPLL``, ``VSSPLL``                2.0%    14.0 mV
====================================  ======  =========

The PLL draws 3 mA, so each of its supply nets may have at most 4.7 ohm from
the bump to the PLL's pins. IR analysis takes 2.0 mW for each
``fakeram_256x64`` and 1.5 mW for each ``sram_1r1w_128x64``. Both figures are
estimates, as are all results that rest on them.

11 Bank size
============

The statement of work plans about 192,000 placed cells in all, and lets
``QUEUES`` be chosen from 24 to 48 after trial synthesis. A queue keeps seven
body entries in 256 rows, so 36 is the most that one macro pair holds. At 48
the block would need either six-deep queues or 32 queue macros instead of 16,
and its select would pick one head among 48 in one cycle. The range therefore
ends at 36.

The first synthesis (SS, all three Vt, scan twins only) gave the counts
below. The top level is counted without its banks.

=======================  ==========  =====  ===========================
Level                    Cells       Flops  Source
=======================  ==========  =====  ===========================
Bank, QUEUES = 24        19,254      4,571  synthesis
Bank, QUEUES = 32        25,023      5,825  synthesis
Bank, QUEUES = 32        26,657      5,825  placement (run bank_03)
Bank, QUEUES = 36        27,855      6,473  synthesis
Top level without banks  25,746      4,939  synthesis
Top level without banks  30,798      4,939  placement
=======================  ==========  =====  ===========================

Each queue costs about 720 cells at synthesis and 770 once placed. At 32
queues eight banks and the top level would come to about 245,000 placed
cells, so the released configuration has ``QUEUES`` at 24, the lowest that
the range allows and the nearest to 192,000. That gives 192 queues in the
block and uses 168 of the 256 rows of each queue macro.

The first estimate took placement to add about 7% to the bank and 20% to
the top level, and so planned about 195,000 placed cells. The routed block
is larger, and the planned size is corrected to the measured figures below.
Placed cells are counted without taps, fill and decap.

=====================================  ===========  ===========  ==================
Level                                  Synthesis    Placed       Run
=====================================  ===========  ===========  ==================
Bank, QUEUES = 24                      18,725       21,159       bank_14
Top level without banks                23,609       28,895       top_15
Block, eight banks and the top level   173,409      198,167      bank_14, top_15
Spare cells, eight banks and the top   --           5,664        bank_14, top_15
=====================================  ===========  ===========  ==================

The bank grows by 13% from synthesis to the routed layout, in hold repair,
design repair, timing repair, the clock tree and the port buffers. The top
level grows by 22%, most of it the buffers of its 1,051 signal ports and
the 128 provide repeaters (1,363), hold repair in both modes (1,403),
timing repair (1,528) and design repair (936). The planned size is
therefore about 198,000 placed cells, 3% above the statement of work's
estimate of 192,000, with ``QUEUES`` at the bottom of its range. The spare
cells of release 1.2 (integration notes, section 12) are counted apart:
with them the block places 203,831 cells. The top level is larger than the 16,000 cells that the
statement of work estimates, because the occupancy counters, the write
queue and the tail table that the placement rule needs take about 12,000
cells.

The first routed layouts (bank_11 and top_10) had 23,335 and 31,698 placed
cells, 218,378 in the block. Most of the difference was hold repair on scan
paths between clock nets, buffers that timing-driven placement kept from a
repair against ideal clocks, and the occupancy counters' update logic. The
run records of bank_12, bank_13 and top_11 give the changes and their
figures.

11.1 The 32-queue configuration
-------------------------------

The derivative builds the same RTL with ``QUEUES`` at 32 (6.1.1). Its first
synthesis (runs bank_q32 and top_q32) is compared below with that of the
released configuration and with the estimates. The plan of the derivative
estimated placed counts, and the statement of work's estimates are those
for its planned 32 queues.

======================================  =========  =========  ============  =================
Level                                   q24        q32        Plan          Statement of work
======================================  =========  =========  ============  =================
Bank, cells                             18,742     24,342     about 26,000  22,000
Bank, registers                         4,572      5,826      --            --
Bank, area with both macros (um2)       4,221.7    5,049.8    --            --
Bank, area without macros (um2)         2,817      3,645      --            --
Top level without banks, cells          23,615     25,570     about 30,000  16,000
======================================  =========  =========  ============  =================

Each ``fakeram_256x64`` takes 702.2 um2. The eight added queues cost 5,600
cells, 1,254 registers and 828 um2 of cells at synthesis, against the plan's
estimate of about 700 um2, and the routed cell area grows in proportion
(9.3). The top level grows by 1,955 cells. Placed counts of the 32-queue
levels are left to their sign-off runs.

12 Targets
==========

The block is built to the targets below, at the SS corner (0.63 V, 100 C)
with 5% OCV. Hold is also met at the FF corner.

==============================  ========================================================
Target                          Value
==============================  ========================================================
Clocks                          ``clk_core`` 1.0 GHz from the PLL, constrained at 909 ps
                                (1.1 GHz, 7.1), ``clk_ref`` 100 MHz asynchronous,
                                ``clk_test`` 100 MHz with the PLL bypassed
Modes                           ``func``, ``shift``
Uncertainty                     setup 30 ps (15 ps of it PLL jitter), hold 8 ps
Port budgets                    cluster links 400 ps, provides 450 ps,
                                declarations 550 ps, register port 4.5 ns
Provide to dispatch             at most 10 cycles without contention (6.6)
Throughput                      one eight-event task per eight cycles (5.1)
Clock insertion                 at most 590 ps from the PLL output (10.1)
Clock skew                      at most 100 ps across partitions
Utilization                     banks 52%
Channels between banks          plain, at most 10 um
Vt mix                          SLVT at most 35% of cells
Static IR drop                  core rails 2.5% (2.0% top, 0.5% bank),
                                ``VDDPLL`` 2.0%
PLL halo                        6 um, no cells and no signal wire on any layer
                                other than the PLL's own pin wires (9.5)
Placed cells                    at most 200,000 in the q24 block, spare cells aside (11)
Spare cells                     a spare of each kind within 22 um of every standard
                                cell, at both levels (integration notes, 12)
Power                           at most 100.0 mW at TT on the workload; power and
                                drop also given on the run with the busiest queue
                                macros
Die area                        below 129,943 um2 for q24, the outline of its first
                                routed block (9.3)
DRC                             every window with cells at both levels checked in
                                some draw of sign-off's DRC
==============================  ========================================================
