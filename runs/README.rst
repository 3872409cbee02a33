..
   ==========================================================================
   README.rst                 Table of layout runs
   ==========================================================================

====
Runs
====

1 Bank
======

The runs of the bank partition are listed below, the latest last. Each run
took the bank from synthesis through placement with ``make bank-place``.
Timing is at SS with 5% derates, 30 ps of setup and 8 ps of hold
uncertainty, and ideal clocks, since no clock tree is built yet. WNS and TNS
are for setup (0 when met, with the worst slack in brackets), and hold is
the worst hold slack. Overflow counts the gcell edges over capacity in a
trial global route after placement, with a third of M6 taken off for the
top. Area is that of cells, taps and macros, and cells count the placed
standard cells without taps. The RTL of the bank was not yet committed, so
the commit is the one below the working tree. A dash marks a figure that
the run did not give.

=========  ==========  =======  =======  ============  ========  =========  ========  =====  =========  ======
Run        Date        Commit   Stage    WNS (ps)      TNS (ps)  Hold (ps)  Overflow  DRC    Area um2   Cells
=========  ==========  =======  =======  ============  ========  =========  ========  =====  =========  ======
bank_01    2026-12-21  1e6296e  placed   0 (+83.3)     0         +15.2      --        --     5,725      26,105
bank_02    2026-12-21  1e6296e  placed   0 (+83.7)     0         --         6         --     5,725      --
bank_03    2026-12-21  e2ae127  placed   0 (+90.3)     0         +17.3      18        --     5,769      26,657
=========  ==========  =======  =======  ============  ========  =========  ========  =====  =========  ======

The records below explain the runs that decided something.

=================  ================================================================
Record             Decision
=================  ================================================================
``bank_01.rst``    core size from the first synthesis, placement met at SS
``bank_02.rst``    M5 supply straps at 2.7 um for the bank's share of the drop
``bank_gate.rst``  the flow is seen to stop on each fault that it must catch
=================  ================================================================

bank_03 placed a later state of the RTL (24,389 cells and 5,825 flops in
synthesis, against 23,770 and 5,821) on the same floorplan, at 54.6%
utilization. Its worst path runs from the body's fetch register to the
address of the descriptor macro (18 levels, 2% wire). The drop estimate gave
0.53% on VDD and 0.35% on VSS, and its early sign-off passed (``SIGNOFF
PARTIAL``, every judged item passed). The proof of its placed netlist
against the RTL passed.
