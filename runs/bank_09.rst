..
   ==========================================================================
   bank_09.rst                M6 tracks of the top over the banks
   ==========================================================================

=================================================
bank_09 and top_08: M6 tracks kept for the top
=================================================

1 Cause
=======

The statement of work gives every third M6 track over a bank to the top,
for the provide links that cross the bank. Up to bank_08 the bank only took
a third off M6 as a global-routing capacity adjustment. Its detailed router
could still use every track, and the abstract obstructed the whole of M6,
so the top could not route over a bank below M7. Every provide link ran
around the banks, through the channels.

2 Trials
========

The trials ran in a second checkout with its own build folder, on the RTL
of commit 5fdde11 and the floorplan of bank_08. Each bank trial went from
the floorplan to the views; each top trial from the floorplan to the routed
database.

The bank gets a blockage one wire wide on every third M6 track across the
whole bank, and its views reopen those tracks in the abstract. The first
bank left a plain spacing (0.032 um) between the blockages and the M6
supply straps. Its detailed route was clean, but the router noted 9 spacing
markers on M6 between blockages and supplies::

  [WARNING DRT-9916] 9 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M6); check_drc lists them.

The straps are 0.288 um wide, and the kit's spacing table asks 0.072 um
beside a wire over 0.033 um wide. With that spacing kept from the straps,
455 of the 1,368 tracks clear of them are kept for the top (464 of 1,392
before), and the markers are gone.

The top's first trial on that bank routed nothing over the banks. Its
global router counted the reopened tracks as closed, because the abstract's
M6 obstruction is a wide shape, for which the same table asks 0.072 um.
A small test design with one bank showed this in the M6 resources of its
global route (tracks summed over gcell edges):

=========================================================  ====================
Abstract's M6 obstruction                                  M6 resources
=========================================================  ====================
Whole bank obstructed (bank_08)                            133,485
Tracks reopened, spacing 0.032 um on each side             133,845
Tracks reopened, spacing 0.048 um on each side             133,845
Tracks reopened, spacing 0.064 um on each side             208,725
Tracks reopened, DESIGNRULEWIDTH 0.032 on the obstruction  215,925
M6 not obstructed at all                                   382,029
=========================================================  ====================

The bank's wires beside a reopened track are plain wires, so the
obstruction is written with a design-rule width of one wire. The top's M6
grid was also moved by 0.016 um, to start from its core's lower edge, since
the banks' tracks lay between the top's.

3 Results
=========

With both changes the top's global route had 1,662,497 M6 resources against
1,016,461 in top_07, detailed routing ended with no violation, and 612 um of
eight nets ran on M6 over the banks. The provide links still take the
channels, which are as short for them. Setup of the routed top at SS was
+9.7 ps against +38.1 ps in top_07, all of it at the ports ``dispN_ready``,
where the bank's views of this trial ask 6 to 17 ps more setup at
``disp_ready`` than those of bank_08. Hold stayed at +12.5 ps at FF. The
change went into the flow, and bank_10 and top_09 are built with it.
