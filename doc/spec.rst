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
declaration stage renames every required event to the tag of its last
producer through the event file, then appends the task to one of 256 chained
queues held in eight banks. Only the head of each queue waits on tags. Each
bank dispatches at most one ready task per cycle to its cluster of 16 cores.
Cores return 14-bit provide messages, which the scheduler broadcasts two per
cycle to every queue head and to the event file.

The method follows the renaming of task events in *A Distributed Hardware
Algorithm for Scheduling Dependent Tasks on Multicore Architectures* (section
IV, Algorithm), whose colored events are the counted events here, and the
chained queues with head-only waiting of *A graph-oriented task manager for
small multiprocessor systems* (section IV.4.1, DAG management).

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV) as a top
level ``kinsale_tsu`` with eight hardened ``sched_bank`` partitions, two
event file macros, sixteen queue macros and an integrated PLL.

1.1 Fixed names
---------------

The following names are fixed by the sign-off limits.

=========================================  ===================================
Item                                       Name
=========================================  ===================================
Top level and its module                   ``kinsale_tsu``
Hardened partition (``u_bank0`` to 7)      ``sched_bank``
Main clock, 1.0 GHz, PLL output            ``clk_core``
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
applies.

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

5.3 Placement rule
------------------

The stage keeps the occupancy of all 256 queues itself. An append counts at
once, and a bank's dequeue report counts when it arrives, so the stage's view
is never more optimistic than the bank's. It also keeps a credit counter for
each bank's append buffer (6.3), and a tail table of eight entries holding the
provided tags, bank and queue of recently appended tasks that are still the
tail of their queue. A task is placed as follows.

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
of that bank is taken.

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

6 Bank
======

6.1 Queues
----------

Each bank holds ``QUEUES`` queues of eight tasks. The head of each queue sits
in flops with its four waits, descriptor and generations. The other seven
entries sit in two ``fakeram_256x64`` macros at the same row, ``7q + k`` for
body slot ``k`` of queue ``q``: one holds the waits (at most three tag waits)
and generations, the other the descriptor. ``QUEUES`` is 32, and may be set
from 24 to 36, the most that 256 rows hold.

6.2 Landing
-----------

An arriving task goes straight into its queue's head if the head and body are
empty, or if the head's task leaves in that cycle and the body is empty.
Otherwise it joins the body. In the arrival cycle its waits are compared with
the bank's broadcast input register before they are stored.

6.3 Append buffer and credits
-----------------------------

The queue macros are single-port. A refill read takes priority over an append
write, so body appends wait in an append buffer of four entries. The bank
returns one credit pulse for every arriving task once it no longer needs a
buffer entry: at landing for a head landing, and when its row is written for a
body landing. The declaration stage starts with four credits for each bank. A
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
carries its event, and clears at zero. A head is ready when it is valid and no
wait is left. In one cycle the bank evaluates the ready heads, selects one
round robin and loads the dispatch register, whenever the dispatch register is
empty or is taken in that cycle. The selected head leaves, the next body entry
is read into it (snooping the broadcast while it is read), and the bank
reports the dequeue (queue number and valid) to the declaration stage.

6.6 Provide to dispatch
-----------------------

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

7 Clocks, resets and registers
==============================

7.1 Clocks
----------

``cluster_pll`` multiplies ``clk_ref`` by its divider setting, 10 after reset,
to give ``clk_core``. In scan shift (``test_mode`` = 1) a clock mux at each
root selects ``clk_test`` for both domains and the PLL is bypassed.

7.2 Registers
-------------

The register port runs on ``clk_ref``. A request is held with its address,
write flag and data until ``reg_ack`` is high for one cycle, and a new request
may follow in the next cycle. ``reg_rdata`` is valid with ``reg_ack``, and is
0 for a write. Addresses are byte addresses of 32-bit registers. An unmapped
address reads 0, ignores writes and is acknowledged.

===========  ==================  ======  =======  ===================================================
Address      Name                Domain  Access   Fields
===========  ==================  ======  =======  ===================================================
0x0000       ID                  ref     RO       0x4B545355
0x0004       CONTROL             ref     RW       [0] ENABLE, reset 0, cleared while LOCK is 0
0x0008       STATUS              ref     RO/W1C   [0] LOCK, [1] CORE_RUNNING, [8] CORE_RESET_SEEN (W1C)
0x000C       PLL_DIV             ref     RW       [7:0] DIV, reset 10
0x0010+4k    RANGEk, k = 0 to 3  ref     RW       [9:0] BASE, [19:10] SIZE, [23:20] CAPACITY
0x0100       TASKS_DECLARED      core    RO       tasks accepted on the declaration link
0x0104       TASKS_DISPATCHED    core    RO       tasks dispatched by all banks
0x0108       PROVIDES            core    RO       provides broadcast
0x010C       WQ_HIGH_WATER       core    RO/W     highest write queue level, any write clears it
===========  ==================  ======  =======  ===================================================

* ENABLE can be set only while LOCK is 1, and is cleared whenever the
  synchronized LOCK is 0, so a loss of lock always leaves the core held until
  software sets ENABLE again.
* PLL_DIV and RANGEk ignore writes while ENABLE is 1.
* A range covers events BASE to BASE + SIZE - 1 (events above 1,023 are not
  covered). SIZE 0 or CAPACITY 0 turns the range off, and a CAPACITY above 8
  acts as 8. Where ranges overlap, the lowest-numbered range applies.
* CORE_RUNNING is 1 while the core domain is out of reset and its event file
  is cleared. CORE_RESET_SEEN is set by every core reset.
* The counters are 32 bits and wrap. Registers of the core domain are reached
  through a request and acknowledge handshake with synchronizers in both
  directions. A core access is not acknowledged while the core domain is in
  reset, so software reads STATUS first.

7.3 Resets
----------

``rst_n`` resets both domains asynchronously. The ``clk_ref`` domain leaves
reset two ``clk_ref`` edges after ``rst_n`` rises, through a reset
synchronizer. All other logic uses synchronous resets, because ASAP7 scan
flops have no asynchronous reset.

The ``clk_core`` domain is running while ENABLE is 1 and LOCK, passed through
a synchronizer on ``clk_core``, is 1. ENABLE reaches ``clk_core`` through a
synchronizer of the same length. When either falls, the port valid and ready
flops are cleared on the next edge, and the core reset is asserted on the edge
after, so no transfer completes on an edge at which the logic behind a port is
in reset. This assumes that the PLL keeps its output running while lock is
lost. A core reset discards every queued task and clears the event file.

While ENABLE is 0 and LOCK is 1, every provide is accepted and dropped, with
``provN_ready`` high, so that the clusters can drain. No ``dispN_valid`` is
raised and ``decl_ready`` is low. Software must drain or reset the clusters
before it sets ENABLE again.

In ``test_mode`` both reset synchronizers are held in reset and left out of
scan, and the logic takes its reset from ``rst_n`` directly.

7.4 Timing references
---------------------

Port budgets count from the mean clock arrival at the block's registers. The
``clk_core_out`` port is taken from the clock tree at that latency.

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
``clock_reset``          clock muxes, reset synchronizers, run and link control
``sched_bank``           one bank: landing, heads, select, body, append buffer
``clock_gate``           integrated clock gate wrapper
``sync_bit``             two-stage synchronizer wrappers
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
without ``ce_in``. A write on the same edge returns the old row.

``cluster_pll`` has the pins ``REF``, ``CLK``, ``LOCK`` and ``DIV[7:0]``, all
on one edge, and the supply pins ``VDDPLL`` and ``VSSPLL``. Its behavioural
model gives ``CLK`` at ``DIV`` times the frequency of ``REF``, measured over
the last reference period, and keeps ``CLK`` running at all times once
``REF`` runs. ``LOCK`` rises after 32 reference cycles with an unchanged
``DIV`` from 6 to 12, and falls at once when ``DIV`` changes. With ``DIV``
outside 6 to 12 the PLL never locks. A testbench can force a loss of lock
through the package ``cluster_pll_ctrl``: while its bit ``drop_lock`` is 1,
``LOCK`` is 0, and it relocks 32 reference cycles after ``drop_lock`` returns
to 0.
