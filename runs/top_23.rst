..
   ==========================================================================
   top_23.rst                 Tops of release 2.3 and their flat timing
   ==========================================================================

==============================================
top_23: the tops of release 2.3, laid out anew
==============================================

1 What changed
==============

Release 2.3 changes the top's RTL in two places, the occupancy unit of the
declaration stage and the reset synchronizers of ``clock_reset``, and the
flat timing script. The bank's RTL is unchanged, and both banks rebuilt
equal to their records at all 18 stages (``base_20_bank.checksums``, and
``base_21_q32_bank.checksums`` under the old names). The tops were laid
out anew from synthesis on 2.2's outlines, pins, spine, PLL place,
channels and spares, since no database of 2.2 was kept on this machine;
2.2's tops were rebuilt beside them from commit 2eeeb64 for the figures
before the change, and equal 2.2's recorded flat figures.

2 Crossings of rst_n
====================

The rst_n entry of both tops now names only the first stage of the
reference reset synchronizer, which its reason names, and the core's
release synchronizer takes that synchronizer's output, under an entry of
its own. Sign-off's crossing check with these entries, run on 2.2's
rebuilt tops, lists the flops that rst_n reached without a synchronizer in
front::

  fail unlisted/func: 5 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_clock_reset.u_lock_sync.stage2 (clk_core), rst_n (asynchronous) to u_clock_reset.u_ref_reset_sync.stage2 (clk_ref).
      to = ["u_clock_reset.u_enable_sync.stage1", "u_clock_reset.u_enable_sync.stage2", "u_clock_reset.u_lock_sync.stage1", "u_clock_reset.u_lock_sync.stage2", "u_clock_reset.u_ref_reset_sync.stage2"]

The first mend gave the core a synchronizer of its own on rst_n. Its
crossings passed, but the testbench's minimum pulse of two clk_ref cycles
then let the core leave reset before the reference reset had cleared
ENABLE: it ran for eight cycles on the old ENABLE, and the first STATUS
read after rst_n showed CORE_RESET_SEEN 0. The core now follows the
reference reset, so it is released only once ENABLE is clear. The entries
pass on the 2.3 tops of both configurations, as listed in section 5.

3 Flat timing and the queue macro
=================================

The flat checks now run the bank constraints' derate of the queue macro.
Its clock-to-output on the worst macro path of the released top reads
239.8 ps at SS, where it read 228.9 ps before. On 2.2's rebuilt tops the
worst flat figures are unchanged, because the macro paths are not the
worst ones; the macro paths themselves lose 10.9 ps.

==================================  ==========  ==========  ==========  ==========
Flat figure (ps)                    q24, no     q24,        q32, no     q32,
                                    derate      derate      derate      derate
==================================  ==========  ==========  ==========  ==========
2.2: func SS setup                  +21.0       +21.0       +15.5       +15.5
2.2: func SS setup from a macro     +79.0       +68.1       +69.8       +58.9
2.2: func FF hold                   +10.2       +10.2       +10.5       +10.5
2.2: func FF hold from a macro      +221.5      +210.6      +212.7      +201.8
2.2: shift FF hold                  +8.6        +8.6        +10.3       +10.3
2.3: func SS setup                  --          +9.3        --          +3.1
2.3: func FF hold                   --          +9.4        --          +11.5
2.3: shift FF hold                  --          +1.6        --          +11.5
==================================  ==========  ==========  ==========  ==========

4 Flat setup of the 32-queue top
================================

The first 2.3 layout of the derivative (top_23_q32a), with the core's own
synchronizer on rst_n, missed flat setup by
2.4 ps, TNS -10.3 ps, on 15 declaration inputs into the input buffer's
entries, while the top alone kept 14.1 ps on the same paths::

  FLAT func SS setup: worst slack -2.4 ps, TNS -10.3 ps (at least 0): FAIL
  Startpoint: decl_data[121] (input port clocked by clk_core)
  Endpoint: u_decl_stage.u_input.task_entry[0][121]$_DFFE_PP_

The port budgets count from the mean clock arrival at the block's
registers. Flat, that mean takes in the banks' registers: it stood at
426.2 ps, and the top's own registers at 409.2 ps, since this top is
balanced 20 ps ahead of the banks (``TOP_BALANCE_OFFSET``). The hold on
these paths had room (+50 ps flat at FF in func, +42 in shift, +25 at the
top alone), so the routed repair of that top now holds the declaration and
provide inputs 20 ps inside their share, as it already held the provide
ready outputs 30 ps inside theirs, and sign-off's constraints are
unchanged. The second layout (top_23_q32b) read +5.3 ps flat. With the
core following the reference reset (section 2), both tops were laid out
again (top_23 and top_23_q32), and read +9.3 and +3.1 ps.

The released top is balanced the other way: its registers stand 17 ps
after the mean of all registers, so its declaration inputs lose that much
hold in flat timing against the top alone. Its flat shift hold is +1.6 ps,
on ``decl_data[10]`` into the input buffer, where 2.2's layout had 8.6 ps.

5 Figures
=========

Setup and hold are sign-off's timing of the top alone (``--only
slack,electrical,clocks``), at SS and FF.

==================================  =============  =============  =============  =============
Figure                              q24, 2.2       q24, 2.3       q32, 2.2       q32, 2.3
==================================  =============  =============  =============  =============
Setup, top                          +15.2          +14.7          +25.6          +17.7
Hold, top                           +11.3          +7.9           +11.0          +7.4
Setup, flat                         +21.0          +9.3           +15.5          +3.1
Hold, flat, func / shift            +10.2 / +8.6   +9.4 / +1.6    +10.5 / +10.3  +11.5 / +11.5
==================================  =============  =============  =============  =============
