..
   ==========================================================================
   bank_signoff.rst           Sign-off of the routed bank
   ==========================================================================

=====================================
Sign-off of the routed bank (bank_07)
=====================================

1 Verdict
=========

The whole run (``make bank-signoff``, 8 jobs, 20 minutes) read the routed
bank of bank_07 and recorded its figures in ``runs/signoff.csv``. Every
check passed but two, which stand in ``signoff/pending``::

  SIGNOFF OPEN sched_bank (not signed off): 25 passed; open: mutants, gatesim;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank is therefore not signed off.

2 Timing
========

The worst slack of each check is given below, in the functional mode. The
shift mode has the same hold figures and 9 ns more setup slack.

=============  ===========  ===========  ===========  =====================================================
Check          SS           TT           FF           Worst path at the corner named
=============  ===========  ===========  ===========  =====================================================
Setup          +45.1 ps     +204.5 ps    +278.0 ps    SS: ``u_body.fetch_queue_q[1]`` to the descriptor
                                                      macro's ``addr_in[7]``
Hold           +23.3 ps     +17.1 ps     +7.3 ps      FF: ``append_word_q[33]`` to a scan input of the
                                                      append buffer
Output setup   +185.6 ps    +265.4 ps    +310.3 ps    ``dequeue_valid``
Output hold    +117.1 ps    +75.9 ps     +51.1 ps     FF: ``scan_out[1]``
=============  ===========  ===========  ===========  =====================================================

The clock figures, with the targets that the bank holds itself to, are
these.

==================================  ===========  ======================
Figure                              Measured     Target
==================================  ===========  ======================
Mean clock arrival at SS            228.0 ps     about 280 ps or less
Mean clock arrival at TT            167.1 ps     --
Mean clock arrival at FF            133.7 ps     --
Skew                                15.6 ps      small
Clock slew at TT                    31.6 ps      60 ps
Port registers from the mean, SS    5.8 ps       30 ps
Port registers from the mean, FF    6.4 ps       30 ps
==================================  ===========  ======================

3 Layout and supply
===================

The router's checker, the trace for opens and shorts, the GDS against the
database and the flow's DRC deck found nothing. The deck's 23,153 markers
lie in ten rules that stock blocks break too. The static drop at the
workload's power (11.0 mW, 9.6 mW of it the two macros at their estimated
2 mW) is fed at the 162 and 144 crossings of the top's M7 straps::

  drop/VDD | 0.25086 % (at most 0.5), 1.76 mV at u_body.u_wait_sram.u_macro (64.52, 23.328)
  drop/VSS | 0.22586 % (at most 0.5), 1.58 mV at u_body.u_wait_sram.u_macro (64.52, 22.944)

==================================  ===========
Figure                              Value
==================================  ===========
Placed cells                        23,623
Cell area                           3,634 um2
Utilization                         57.4%
Wire length                         159,104 um
Router violations, DRC violations   0, 0
==================================  ===========

4 Open items
============

Both open items lie outside the bank's layout.

* gatesim, 22 of 22 items: every run fails from the second random start
  state alone, on both netlists, with starts 1, 3 and all ones passing::

    fail synth/test=workload,period_ns=10: fails from seed2: %Error: reg_port.sv:261:
    Assertion failed in kinsale_tsu_tb.dut.u_reg_port.enable_needs_lock

  The assertion belongs to the top's register port and fires at 5 ns, the
  first ``clk_ref`` edge, before the reset synchronizer has taken
  ``rst_n``.

* mutants: 16 of 30 caught (53%, at least 85% needed), control mutants 90%.
  The bank is tested only through the top's testbench, and the survivors
  lie in the wait compare, the head and the credit count.

5 Own checks
============

The project's own checks of the bank gave the results below, on the same
build.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Scan flush of the routed netlist            pass, 4,637 bits through four chains
                                            (1,142, 1,143, 1,143, 1,143 flops)
Scan flush with one scan enable tied low    fails as it must, 575 of 4,637 bits wrong
Floorplan and scan check, placed DEF        pass, 54.0% utilization, SLVT 3.4%
Early sign-off of the placed DEF            ``SIGNOFF PARTIAL``, 5 of 5 checks passed
Proof of the placed netlist against RTL     no answer (exit 2) after 1,200 s
==========================================  ==========================================

Chain 0 has an even length and shows its input at its output. The other
three are one flop longer and invert, since every SDFH stage drives QN. The
proof stays open in ``signoff/pending``. It gives no answer on the
synthesized netlist either, at the descriptor macro's address, write and
enable pins, while sign-off's own equivalence and RTL checks pass.

6 Not checked
=============

The queue macro has a typical view only, so paths through it and its part
of the drop are estimates. Gate simulation runs without cell delays, and
glitch power is left out. The deck ran on 36 of the die's 100 windows.
