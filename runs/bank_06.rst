..
   ==========================================================================
   bank_06.rst                Routing over the macros and the hold margin
   ==========================================================================

================================================
bank_06: routing over the macros, hold margin
================================================

1 Cause
=======

The macros obstruct M1 to M4, so every wire from the east column to the
heads crosses the macro column either in the 11 um gap between the macros
or on M6 over them, where a third of the tracks is kept for the top. With
the designed placement, global routing left gcell edges on M6 over the
south macro one track over that reduced capacity, all with free tracks
left::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
  M6               99279         40394           40.69%             1 /  0 / 13

2 Trials
========

The west halo and the width of the east column between the macros and the
spine edge were varied, each run from the floorplan through global route
with every other setting the same. The macro placer's own choice (macros
on the west edge, mirrored) is listed for comparison.

================================  ==========  ==========  ===============
Floorplan                         Overflow    Tightest    Setup at GRT
================================  ==========  ==========  ===============
Halo 2 um, east column 20 um      6 edges     --          +26.4 ps
Halo 3 um, east column 20 um      13 edges    93%         +45.1 ps
Halo 2 um, east column 22 um      1 edge      89%         +20.3 ps
Halo 2 um, east column 24 um      15 edges    86%         +10.2 ps
Placer's choice, halo 3 um        0 edges     78%         +40.2 ps
================================  ==========  ==========  ===============

Overflow counts the gcell edges over the adjusted capacity after the
repairs of the global route stage. The placer's choice routes best, since
nothing has to cross the macros, but it puts the macros against the
cluster edge and the dispatch pins, away from the spine inputs that fill
them, and it leaves the macros off the core edges. The designed
placement stays, with the east column at 22 um.

A hold margin of 16 ps in place of 10 ps was tried as well. It took 3,402
hold buffers in place of 2,285, and raised the hold slack of the fast
timing view from 2.6 ps to 5.7 ps. That path runs from ``append_word[84]``,
which has no driving cell in the session of the views, so the margin was
spent on a figure that sign-off does not see. It went back to 10 ps.

3 Results
=========

With the east column at 22 um one M6 gcell edge stays a track over the
adjusted capacity, with free tracks, and detailed routing ends clean. The
chosen run is bank_07.
