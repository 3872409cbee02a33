..
   ==========================================================================
   top_22.rst                 Tops of release 2.2: the lock catch laid out
   ==========================================================================

==================================================
top_22: the tops of release 2.2 and the lock catch
==================================================

1 What changed
==============

Release 2.2 adds the lock catch to the top's RTL (datasheet, section
7.3.2), names the derivative's modules ``kinsale_tsu_q32`` and
``sched_bank_q32`` from synthesis on, merges the top's GDS with each kit
cell drawn once, and gives the released top the derivative's flow:
``clk_ref`` at 10 ns, power on the workload at DIV 11, and the routed
repair timing func and shift in one session. Both banks rebuilt equal to
2.1's stage sums (the derivative's under its old names), so only the tops
were laid out anew, on 2.1's outlines, pins, spine, PLL place, channels
and spares.

2 Lock catch
============

The first build placed the catch's gate and flop under the LOCK pin but
left the buffer for the lock output's other loads free to move. The placer
took it towards those loads, so the stub that must stay short was routed
over 125.22 um::

  set gate u_clock_reset.u_lock_catch.u_set_gate, catch flop u_clock_reset.u_lock_catch.u_flop, 125.22 um of routed stub

The buffer is now fixed beside the gate and kept from the repairs like the
catch cells (``flow/kinsale_tsu/lock_catch.tcl``), and the check of the
stub bounds its routed length at 20 um as well as the cells' place::

  TARGET lock_stub: 7.46 from the pin, 8.88 routed um (at most 10 and 20, no buffer): PASS

The check fails with a buffer put before the gate
(``tests/cases/lock_stub_buffered.tcl``). Synthesis had also put an
inverter pair on the lock output ahead of the gate, which a dont_touch net
in the wrapper removed.

3 Slew on a scan output
=======================

Sign-off's electrical check of the first q24 build (top_22a) failed on one
pin::

  fail slew/func/SS: 1 pins over; worst hold17315/Y 0.3306 ns (at most 0.32)

The shift pass of the routed repair had left a weak delay cell driving
``scan_out[3]`` on its own. The repair's own wires put it under the limit,
so a plain design repair after the hold repair found nothing. It now runs
with 10% of slew in hand (``flow/kinsale_tsu/eco.tcl``), which resized that
cell, and the electrical check passed at both tops.

4 Figures
=========

The table compares each top with its 2.1 layout. Setup and hold are the
sign-off run's timing of the top alone at SS and FF, flat figures are the
project's flat timing across both levels, and power is at TT on the
workload.

==================================  ==========  ==========  ==========  ==========
Figure                              q24, 2.1    q24, 2.2    q32, 2.1    q32, 2.2
==================================  ==========  ==========  ==========  ==========
Setup, top                          +10.3       +15.2       +8.1        +25.6
Hold, top                           +8.5        +11.3       +10.3       +11.0
Power (mW)                          64.7        64.8        68.8        69.3
Synthesized cells                   23,604      23,584      25,559      25,187
==================================  ==========  ==========  ==========  ==========

The released top's power is now taken at DIV 11 on the 100 MHz reference,
2.1's at DIV 10 with the reference at 9.09 ns; both run ``clk_core`` at
909 ps. The clock balance of 2.1 is kept in both tops (``balance_22.rst``).
