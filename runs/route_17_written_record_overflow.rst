..
   -------------------------------------------------------------------------
   route_17_written_record_overflow.rst  First layouts of the repaired RTL
   -------------------------------------------------------------------------

===========================================================
Run route_17: first layouts of the repaired RTL
===========================================================

1 Runs
======

Three runs of ``make signoff FLOW_THREADS=10 JOBS=10``, each from a clean
clone, laid out the RTL with the per-slot written record and the cancel
and return (interface specification, sections 5.2 and 5.4).

- route_17a, commit 440fb7e, 2026-12-30 from 01:34. Synthesis gave 58,567
  cells, placement ended at 01:43 and the tree stage at 01:51. The route
  stage stopped with an error at 02:19, after its first global route.
- route_17b, commit 9cb5115 (compactor send timing and a channel B fence
  for the writers of the middle and south rows), from 02:17. It was
  stopped in the tree stage after the placement figures below.
- route_17c, commit 803cc04 (the bunch counter in the same fence, and the
  return owed at a disable), from 02:41. The tree stage ended at 03:05,
  and the run was stopped at 03:31 in the route stage's first global
  route.

2 Results
=========

.. code-block:: text

   route_17a cts: setup -0.726 ns at u_hit_compactor/out_data[30] (clk group)
   route_17a route: global route overflow 77
   route_17a GRT-0096: met1 25, met2 9, met3 137, met4 29, total 200
   route_17b place: bc0 to u_bunch_counter/bunch[10] -2.300 ns
   route_17c place: setup -0.181 ns at link[7].u_reader/hit_valid[0]
   route_17c cts: setup 0.003 ns with the 0.33 ns margin and scan_en low
   route_17c route: global route overflow 1,392 at round 25, 1,177 at round 36

In route_17a the cancel, formed from the half-1 hit total and the room,
selected the send data and loaded the 128 output and skid data registers,
and one gate of the mux sat 900 um south of the rest behind 13 repeaters.
Commit 703911e takes the cancel out of those load enables.

About 30 of route_17a's 74 overflowing grid cells lay at x 1,350 to
1,550 um and y 450 to 850 um. There, link 4's writer (582 cells in that
box, a writer now holds 1,375 cells against 148 with its 256-bit record)
had settled in the 90 um gap between banks 6 and 7. The free writers of
links 3 to 7 spread from channel B up into channel A (10th to 90th
percentile of y from about 620 to 1,600 um). Commit 9cb5115 fences them in
channel B, which their banks' port 0 faces.

In route_17b, with channel B held for the writers, global placement split
the free bunch counter between the south-east corner and the middle row,
so bc0 crossed about 3.5 mm of repeaters to the count. In route_17a it
had sat whole in channel B, and commit 3d567be adds it to the fence.

With both in the fence, route_17c met setup after the tree, but its
global routing stayed above 1,100 overflows where route_17a had fallen to
about 120 by the same round. The fence packs the five writers, about
6,900 cells, into the 163 um of channel B beside its write buses, and
keeps every other cell out of it while global placement runs. Both
fences were therefore taken out again. The next run keeps the writers
free, as in route_17a, and holds back 5% of met3 for detailed routing
instead of 10%, since met3 carried 137 of route_17a's 200 overflows and,
unlike met1 and met2, does not serve the cell pins.

3 Not checked
=============

No run reached detailed routing, and route_17b was stopped before its
tree. Their layouts were not signed off.
