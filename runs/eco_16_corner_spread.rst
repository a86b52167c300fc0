..
   -------------------------------------------------------------------------
   eco_16_corner_spread.rst  Route_16's first ECO round at flow 1.3, and a
   trial of spread corner buffers
   -------------------------------------------------------------------------

======================================================================
Run eco_16: the first ECO round at flow 1.3, and spread corner buffers
======================================================================

1 Aim
=====

Flow version 1.3 (commit 6d83302, run eco_15) routes the ECO rounds
globally with no capacity held back and 5 congestion iterations, and
retries the nets of the router's last violations. Route_16 went on from
its ``eco1`` stage at that version. This record gives what that round
showed before it was stopped, and a trial of the round's global route
with the long-wire buffers of one bank corner spread out.

2 The round at flow 1.3
=======================

``eco1`` of route_16 at commit 6d83302, 12 threads:

.. code-block:: text

   eco: after repair on the estimate, antennas not counted, setup 0.024 ns with scan_en low, hold 0.101 ns, 39 slew and capacitance violations, 0 antenna violations
   eco: 13 of 727 changed nets with guides over twice their pin span and 100 um, 8138 um beyond their spans
   eco: detailed route violations 5, antenna violations 18

The round's global route had 142 cells over capacity (109 at flow 1.2)
and 13 detoured changed nets (58 of the 518 nets on new cells at flow
1.2, counted in run eco_15). The detailed route took 25 passes (80
minutes) from 16,595 violations to 5, against 21 passes to none at flow
1.2: four met1 to met3 shorts at bank 2's south-east corner, (2252-2264,
1480-1482) um, and one met1 short of ``u_hit_compactor/_08565_`` against
VPWR at (2537, 862) um. The first antenna round's route stood at 102
violations after 10 passes when the run was stopped for version 1.4, so
the retry of version 1.3 was not reached and has not been seen to run.

Of the 59 long-wire buffers that the round put at bank corners, 16 stood
at one point, the keep-out corner south-east of bank 2 (2259.8, 1466.76
um), 13 south-east of bank 4 and 7 north-east of bank 2. Of the global
route's 142 cells over capacity, 45 lay within x 2200-2350 um and y
1400-1500 um, round that corner, and 64 in the compactor at x 2450-2700
um and y 750-950 um, mostly on about 50 nets that the
round's electrical repair made there (``u_hit_compactor/net18402`` to
``net18496``).

3 Trial
=======

On a copy of route_16's route-stage database and extraction, at 3
threads, the round of flow 1.3 ran up to its global route (the script's
``ECO_STOP_AFTER_GR`` switch, which ``make`` never sets) with each
further buffer at the same keep-out corner set 15 um further out on the
corner's diagonal.

======================================  ===============  ===============
Figure                                  Flow 1.3 round   Corners spread
======================================  ===============  ===============
Changed nets                            727              736
Detoured changed nets                   13 (8.1 mm)      5 (2.0 mm)
Cells over capacity                     142              80
Of them round bank 2's south-east       45               11
corner
Setup, hold, slew and capacitance on    0.024, 0.101,    0.024, 0.101,
the estimate after repair               39               39
======================================  ===============  ===============

The compactor's cells over capacity stay (52 of the 80 in the same
window).

4 Decision
==========

Flow version 1.4 (commit 7c70101) spreads the corner buffers so. Route_16
goes on from its ``eco1`` stage at that version. The compactor's
crowding, on the nets of the round's electrical repair, is the next
cause to read if the round leaves violations there.
