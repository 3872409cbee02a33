..
   ==========================================================================
   scan_lock_lost.rst         LOCK_LOST in the top's scan simulation
   ==========================================================================

==============================================
scan_lock_lost: LOCK_LOST captured and cleared
==============================================

1 Design
========

LOCK_LOST (STATUS bit 9) is the scan flop ``u_reg_port.lock_lost_q`` on
``clk_ref``. It is set from the second stage of ``u_lock_lost_sync`` and
cleared by the reference domain's synchronous reset. In test mode that
reset follows ``rst_n`` directly, and after it the reset is held until two
reference edges after ``rst_n`` is high and ``test_mode`` low. The second stage of the
synchronizer is scanned, and its first stage is not. Whatever the chains
load into the two flops, LOCK_LOST must therefore leave test mode clear.

The scan simulation of the routed top (``make top-scan-sim``) now checks
this in two ways after its shift through the eight chains. The chain trace
finds both flops in the netlist and passes their chain, depth and load
inversion to the testbench, so no position is written into it.

* Capture. A load puts 1 into ``lock_lost_q`` and its synchronizer's
  second stage, and one capture edge (``scan_en`` 0, ``test_mode`` 1) is
  given with ``rst_n`` low. The unload must show 0. A second load puts 0
  into ``lock_lost_q`` and 1 into the second stage, and a capture with
  ``rst_n`` high must show 1.
* Exit from test mode. The unload of the second capture loads 1 into both
  flops again, and the block leaves test mode in each of the three orders
  of ``rst_n`` and ``test_mode``. STATUS is read through the register port
  at the first access after the last reset, and must show bit 9 as 0. In the
  order ``test_first`` it is also read six ``clk_ref`` edges after
  ``test_mode`` falls, before the reset that follows, where only the reset
  after test mode can have cleared the bit. The port watch of the exit
  ignores the acknowledge of these reads.

2 Netlists
==========

Both netlists were copied from the top's rebuild into ``build/scan_capture``
and simulated there, with the make variables pointed at the copies. The
top netlist contains ``u_reg_port.lock_lost_q``, which the trace places on
chain 0, 4,572 flops after ``scan_in[0]``, with the second stage of its
synchronizer one flop earlier. The netlists simulated are listed below.

==========================  ==================================  ================
Netlist                     Copied from                         SHA-256 prefix
==========================  ==================================  ================
``kinsale_tsu_final.v``     ``build/kinsale_tsu``               ``93a417355ef6``
``sched_bank.v``            ``build/sched_bank/views``          ``e92e53d5db3a``
==========================  ==================================  ================

The runs were::

  make top-scan-sim TOP_SCAN_NETLIST=build/scan_capture/kinsale_tsu_final.v \
    TOP_SCAN_BANK=build/scan_capture/sched_bank.v TOP_SCAN_WORK=build/scan_capture/scan_sim
  make top-scan-sim-fault (same variables)

3 Results
=========

``make top-scan-sim`` passed, with 41,451 bits checked and none wrong in
each order. The simulation printed these lines in every order::

  NOTE LOCK_LOST capture with rst_n 0, lock_lost_q 1 and stage2 1 loaded: captured 0, expected 0
  NOTE LOCK_LOST capture with rst_n 1, lock_lost_q 0 and stage2 1 loaded: captured 1, expected 1

The STATUS reads after test mode are given in the following table.

===========  =============================================  ========  =====
Order        Read                                           STATUS    Bit 9
===========  =============================================  ========  =====
together     first access after the last reset              00000101  0
test_first   6 ``clk_ref`` edges after ``test_mode`` falls  00000100  0
test_first   first access after the last reset              00000101  0
reset_first  first access after the last reset              00000101  0
===========  =============================================  ========  =====

The run ended with::

  TOP SCAN PASS: 8 chains and the exit from test mode in every order of build/scan_capture/kinsale_tsu_final.v

4 Bad input
===========

The fault case ``tests/cases/lock_lost_clear_removed.py`` stands for a
LOCK_LOST without its reset clear. It feeds the flop's own state to its D
pin while the output of the reference reset select is high, and leaves the
functional input in place otherwise. ``make top-scan-sim-fault`` runs it in
each exit order, beside the three earlier bad inputs, and passes only when
every one fails. The capture with ``rst_n`` low and every STATUS read
failed, while the capture with ``rst_n`` high still passed::

  bad input lock_lost_test_first:
    ERROR: scripts/scan_shift_tb.sv:208: LOCK_LOST captured 1 with rst_n 0, expected 0
    ERROR: scripts/scan_shift_tb.sv:237: LOCK_LOST reads 1 after test mode, order test_first, 6 clk_ref edges after test_mode falls
    ERROR: scripts/scan_shift_tb.sv:237: LOCK_LOST reads 1 after test mode, order test_first, first access after the last reset
    ERROR: scripts/scan_shift_tb.sv:465: 0 of 41451 bits wrong, 0 chains not at their traced length, 1 wrong LOCK_LOST captures, 2 wrong LOCK_LOST reads after test mode
  TOP SCAN FAULT PASS: the simulation failed on all 6 bad inputs, as it must

The orders ``together`` and ``reset_first`` failed in the same way, with
one wrong read each.

5 Not checked
=============

The simulation runs without cell delays. The fault case is an edit of the
routed netlist, not a netlist synthesized from RTL without the clear. The
clear of bit 9 by a STATUS write and the value that the second stage of the
synchronizer captures are not checked in scan.
