..
   ==========================================================================
   bank_14.rst                Spare cells in the bank
   ==========================================================================

================================
bank_14: spare cells in the bank
================================

1 Cause
=======

Release 1.2 puts spare cells into the base layers of both levels, so that a
late logic fix needs new metal masks alone. The plan, with the kinds, the
pitch and the reach, is in the integration notes (section 12). At the bank
it asks for 30 groups of 1.90 um2, 56.9 um2 in all. The routed bank of
release 1.1 (bank_13) held cells and macros at 51.6% of its core, 41 um2
under the 52% target, which the spares alone would have used up.

2 Runs
======

Both runs build the bank from synthesis to GDS with the spares added at the
start of the clock tree step, on a core one step of 1.728 um wider
(96.768 x 99.36 um, die 100.224 x 103.68 um).

bank_14a (commit 61e9cae without f9a1a67) passed every check of its whole
sign-off run but the record of release 1.1's figures: setup +51.3 ps at SS,
hold at FF, utilization 51.4%, 20,966 cells besides the 450 spares. The top
built on it (top_15a) then missed setup by 5.3 ps from ``disp6_ready`` and
``disp7_ready`` into their banks. The bank's setup view at ``disp_ready``
had grown from 199.3 ps in bank_13 to 238.6 ps, since the bank's own repair
stops at its budget and left that path with 43.6 ps, where bank_13 had
79.9 ps by chance::

  bank_13   disp_ready -> u_body.u_buffer.valid_q[0]   slack +79.9 ps (SDFHx4_SL)
  bank_14a  disp_ready -> u_body.u_buffer.valid_q[0]   slack +43.6 ps (SDFHx1_R)

The top counts its port delays from the mean clock arrival at all the
block's registers, which the top's 4,508 registers set, while the bank's
budget counts from its own registers. In top_15a's routed clock the top's
registers arrived 19 to 31 ps after the banks' (flat clock report, mean
430.9 ps against 399.6 to 412.0 ps). The cluster link's budget gives the
top 50 ps for its buffer and wire and nothing for that skew, so the bank
must cover it. Synthesis and layout now hold ``disp_ready`` to 510 ps
outside, 60 ps more than its budget, and sign-off still to 450 ps (commit
f9a1a67). bank_14 is that bank, rebuilt from synthesis.

3 Results
=========

bank_14 is the bank of release 1.2. Its whole sign-off run is summarized in
``bank_signoff.rst``.

==================================  ============  ============  ============
Figure                              bank_13       bank_14a      bank_14
==================================  ============  ============  ============
Core                                95.04 x       96.768 x      96.768 x
                                    99.36 um      99.36 um      99.36 um
Utilization, spares counted         51.6%         51.4%         51.4%
Placed cells, spares aside          21,337        20,966        21,159
Spare cells                         --            450           450
Setup at SS, sign-off               +77.7 ps      +51.3 ps      +51.3 ps
Setup view at ``disp_ready``, fall  199.3 ps      238.6 ps      156.3 ps
==================================  ============  ============  ============

Spare cells, by ``scripts/spare_cells.tcl`` on the final database::

  30 groups, 450 cells, 56.9 um2, 21159 other standard cells
  SDFHx1             30      10.9        19.28
  SPARES PASS: every standard cell within 22 um of a spare of each kind

The furthest cell from a spare of any kind lies 19.3 um away (an
``SDFHx1``), against the reach of 22 um. Around every group at least 53% of
the M2 tracks and 65% of the M3 tracks are free (``scripts/spare_room.py``).
The spares take 0.4 points of utilization.

4 Not checked
=============

The counts of repair cells move by a few hundred from one layout to the
next, so the 178 cells fewer than bank_13 are not read as a gain of the
wider core. No trial of a narrower holding of ``disp_ready`` was made: 60 ps
covers the skew measured in top_15a with 11 ps to spare.
