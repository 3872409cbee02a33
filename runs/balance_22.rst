..
   ==========================================================================
   balance_22.rst             The top's clock against the banks, by cause
   ==========================================================================

===============================================================
balance_22: the top's clock balanced against the banks by cause
===============================================================

1 Cause
=======

Release 2.1 balanced each lower pair's leaf against its banks on the clock
tree stage's estimate. The derivative then needed an offset of -20 ps
(``TOP_BALANCE_OFFSET``) and a hold-back of 30 ps on ``prov*_ready``, both
set from one routed layout (top_q32c). Both 2.1 layouts (top_20 and
top_q32d) were taken apart segment by segment. The estimate at the stage
was compared with the extraction of the final database, for the top alone
with the bank views and flat across both levels. Four causes were found,
and they are the same in both configurations.

* The split buffer's wire had its shortest tree across the PLL halo, and
  the router gave the lower half about 27 um more wire. The lower banks
  took the clock 11.6 ps (q24) and 12.8 ps (q32) after the upper ones,
  where the estimate saw all eight alike. Only the lower pairs carry the
  top's leaves.
* The event file clock pins and the forwarded clock were hung on leaf 0
  after the balance, which made its registers 5.9 ps (q24) and 5.1 ps
  (q32) later.
* On the platform's wire values, the estimate put the tap's stubs to the
  bank pins at about twice their extracted delay (6.2 against 3.3 ps, and
  8.4 against 4.1 ps). It also put the pin slew 7 to 10 ps high, which
  adds 2 ps to the view's latency, and made the leaf trees 2.5 ps slow.
  The banks therefore looked 2.3 ps (q24) and 4.1 ps (q32) later than
  they were. With the extraction's rules these stubs read 3.5 and 4.5 ps.
* The view's middle latency lies 1.2 to 1.6 ps above the bank's own
  register mean.

The setting that priced clock wires as M5 had no effect. The router's
estimate prices the trunk by the layers it routes on (M7 for the split,
lower and upper wires, M6 for the taps). The clock tree stage gave the
same database bit for bit with and without it, so it was dropped.

The hold-back has a cause of its own, which the balance does not remove.
The routed repair's budget for an output counts from a top register that
shares the launching register's clock down to their leaf tree. In flat
timing the reference can be an upper bank's register, which shares only
the split. At 24 queues, ``prov6_ready`` read 18.7 ps less flat than at
the top alone. The top being late accounted for 7.3 ps, the shorter shared
path for 9.3 ps (a spread of 13.8 ps at the split against 23.1 ps at the
lower buffer), and the bank register's own spread for 2.1 ps.

2 Runs
======

All runs start from 2.1's placed databases and bank views. They run the
stages through GDS with four threads (the clock tree stage reproduced 2.1's
database bit for bit at four threads), followed by the flat timing and
clock insertion scripts.

balance_a (q32)
  The lower and upper buffers stand in the channel, in line with the split,
  and the clock pins and forwarded clock are hung on before the balance.
  The split's wire was routed straight on M7 (226.2 um), and the two
  halves with 141.5 and 141.6 um. The lower banks still came 4 ps after
  the upper ones. The top came 9.8 and 9.0 ps after its pairs' banks,
  where the estimate had said 2.3 and 6.6 ps, because of the stubs and the
  step of one delay buffer. The forwarded clock's wire loaded leaf 1 by
  16 ps.

balance_b (both)
  The balance uses the extraction's rules, trims the last buffer's cell,
  and runs again after the stage's repair. The routed top came within
  0.3 ps of its pairs' banks at 32 queues, and flat setup was +12.1 ps.
  At 24 queues the forwarded clock failed its check (364.3 ps against a
  mean of 401.6 ps), because it had been chosen before the two leaves were
  moved by different amounts.

balance_c (both)
  The forwarded clock is hung after the first balance. At 24 queues flat
  setup was +12.4 ps, and shift hold at FF was 5.1 ps on
  ``decl_data[141]``, which reads 7.4 ps at the top alone after the
  single-mode routed repair. With both modes in one repair session, as the
  revision takes over for the released top, shift hold was 9.6 ps and setup
  +15.8 ps. At 32 queues flat setup was +20.4 ps, but the forwarded clock's
  wire made leaf 1 14.3 ps late after the repair, and the second balance
  could only remove half of that.

balance_d (both)
  The buffer that carries the early side past the late one is either
  trimmed or taken out, whichever leaves the smaller gap. Strong cells
  join the trim for buffers ahead of the bank pins, and the forwarded clock
  is fed through a buffer of its own. This is the method as it stands.

The clock tree stage's lines of balance_d at 32 queues::

  Pair 0, after the tree: bank registers 429.3 ps, top registers 430.5 ps at SS (127.2 before), 7 delay buffers added, last clk_core_delay0_buffer14258 as BUFx2_ASAP7_75t_R.
  Pair 1, after the tree: bank registers 430.2 ps, top registers 429.4 ps at SS (123.3 before), 7 delay buffers added, last clk_core_delay1_buffer14266 as BUFx4f_ASAP7_75t_R.
  Pair 0, after the repair: bank registers 429.0 ps, top registers 428.1 ps at SS (-2.9 before), 0 delay buffers added, last clk_core_delay0_buffer14258 as BUFx4_ASAP7_75t_L.
  Pair 1, after the repair: bank registers 429.5 ps, top registers 429.4 ps at SS (-6.6 before), 0 delay buffers added, last clk_core_delay1_buffer14266 as BUFx4f_ASAP7_75t_L.

The flat checks of balance_d at 24 queues, with the single-mode routed
repair of the worktree::

  FLAT func SS setup: worst slack 13.4 ps, TNS 0.0 ps (at least 0): PASS
  FLAT func FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 10.2 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK skew across partitions: 22.9 ps, u_bank1 late, u_bank5 early (at most 100): PASS
  CLOCK forwarded clock: 378.7 ps at clk_core_out, registers' mean 390.7 ps (within 30): PASS

The same checks at 32 queues::

  FLAT func SS setup: worst slack -12.0 ps, TNS -12.0 ps (at least 0): FAIL
  FLAT func FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  FLAT shift FF hold: worst slack 11.5 ps, TNS 0.0 ps (at least 0): PASS
  CLOCK skew across partitions: 27.0 ps, u_bank2 late, u_bank7 early (at most 100): PASS
  CLOCK forwarded clock: 422.1 ps at clk_core_out, registers' mean 433.9 ps (within 30): PASS

3 Before and after
==================

The table compares release 2.1 with balance_d. Times are in ps, at SS in
the functional mode unless marked.

================================  ===========  ===========  ===========  ===========
Figure                            q24, 2.1     q24, d       q32, 2.1     q32, d
================================  ===========  ===========  ===========  ===========
Offset, hold-back                 0, none      0, 34        -20, 30      0, 38
Lower banks after upper banks     11.6         4.0          12.8         5.1
Top's mean after block's mean     +7.3         +2.9         -5.0         +3.4
Skew across partitions            30.4         22.9         35.7         27.0
Insertion                         451.7        436.1        497.8        484.3
Flat setup                        +8.1         +13.4        +7.9         -12.0
Flat setup, both-mode repair      --           +16.0        --           (as above)
Flat hold, func / shift, FF       10.2 / 10.2  10.2 / 10.2  11.5 / 11.5  11.5 / 11.5
Flat ``prov*_ready``              +8.1         +50.6        +56.1        +67.3
Flat ``decl_data``                +13.9        +13.4        +13.1        +12.2
Flat ``prov*_valid``              +60.6        +47.1        +7.9         -12.0
Top alone, routed repair's setup  --           +14.6        +8.5         -13.9
================================  ===========  ===========  ===========  ===========

The miss at 32 queues is ``prov7_valid`` to ``u_provide_input7.ready_q``.
Its clocks gain 12.5 ps over 2.1, with the reference 5.5 ps earlier and
the capture 7.0 ps later. Its data path takes 355.7 ps against 323.4 ps,
through two more inverters (``rebuffer15316``, ``rebuffer15317``) that
the clock tree stage's repair added after a slew buffer. The routed repair
found the path at -13.9 ps and left it there. Its log says that a further
step would cost more area than the period's price allows. In balance_c
every provide input met by 27.5 ps or more, so the layout varies by about 40 ps on
this class, which crosses the wider bank.

4 Open and unchecked
====================

* The derivative's flat setup misses by 12.0 ps, and so does its own
  routed repair (-13.9 ps). The cause lies in the repairs of the provide
  input class, not in the clock.
* The extraction's rules are read through ``TOP_CLOCK_ESTIMATE``, which
  the router's setup in ``tools/`` must supply. The runs used a file
  outside the repository that holds the same line. Without it the balance
  falls back to the platform's values and the top comes 2 to 4 ps later.
* No sign-off run, ``make check-targets``, hand-off or stage checksums
  were run on these layouts. Only the flat timing and clock insertion
  scripts were, in the same form as ``check-targets``.
* The residual lateness of the top (about 3 ps) was left uncorrected.
* Each configuration was built once for each form of the method.

5 Decision for release 2.2
==========================

The method was built in a separate checkout of 2.1's tip, and its scripts
(the balance in ``cts_post.tcl`` and ``cts_tree.tcl``, the trunk buffers
in the channel, the estimate on the extraction's rules and the derived
hold-backs of 34 and 38 ps) were not merged, because its derivative layout
missed flat setup and no further attempt fitted before the release run.
Release 2.2 therefore keeps 2.1's balance: no offset at 24 queues, and at
32 queues the -20 ps offset and the 30 ps hold-back on ``prov*_ready``
taken from run top_q32c. The runs above cannot be rebuilt from this
repository. The causes found (the trunk's detour round the PLL halo, the
estimate of the tap stubs, the loads hung after the balance and the
view's bias) stand as the basis of the next attempt, and the finding that
the tops were balanced from one measurement stays open.
