..
   ==========================================================================
   bank_gate.rst              Bank flow seen to stop on faults
   ==========================================================================

==========================================
bank_gate: the bank flow stops on faults
==========================================

1 Purpose
=========

The flow through placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply.
Each fault was put into a scratch copy of the bank's build, on the netlist of
bank_02, and the flow was run through placement and its gate
(``flow/common/flow_gate.tcl``). None of the faults is kept in the
repository.

2 Results
=========

Every fault stopped the flow, as the table shows.

=======================================  =====================  ==========================================
Fault                                    Where it stopped       Lines from the reports
=======================================  =====================  ==========================================
No output delay on the dequeue report    gate after placement   ``There are 7 unconstrained endpoints.``
``set_input_delay`` on a missing port    synthesis, and gate    ``constraints that match nothing: 1``
Second macro placed over the first       detailed placement,    ``u_body.u_wait_sram.u_macro overlaps
                                         and gate               u_body.u_descriptor_sram.u_macro``
Grid without the macro straps            grid stage             ``Check connectivity failed on VDD.``
=======================================  =====================  ==========================================

Synthesis refused the missing port on its own (``bank: constraints that
synthesis could not apply``), and the layout flow, given the same
constraints, passed every stage but failed at the gate on the timer's
warning::

  [WARNING STA-0366] port 'append_ready' not found. Near it: append_valid append_credit append_word[0].

The macro overlap stopped detailed placement (``DPL-0033``) and was named by
the gate's macro check. The grid without its macro part left the macro pins
cut off from both supplies, and the grid stage stopped::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 2 block pins.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan check fails, as it must, on ``tests/cases/bad_floorplan.def``
with nine findings (utilization, a turned macro, macros off the core edges,
a cell in a halo, pins on wrong edges and above M6, and a flop without scan).

3 Not checked
=============

A supply pin left off its net after the grid stage (caught by the gate's
supply count) was not tried, since the grid stage already stops on the
missing macro connection.
