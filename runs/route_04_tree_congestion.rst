..
   -------------------------------------------------------------------------
   route_04_tree_congestion.rst  Global routing of the new RTL and both trees
   -------------------------------------------------------------------------

=================================================
Run route_04: global routing with the cts_03 tree
=================================================

1 Runs
======

Each run is ``make`` from a clean clone of the named commit (8 threads),
with the RTL that registers the settings read-back in the core domain,
the fitted layer RC, the new scan stitch and the route stage that repairs
on the global routes with 0.20 of met2 held back. The table gives global
routing's total overflow after the first round and at the end.

======  ========  ======================================  =========  =========================
Run     Commit    Tree                                    Round 1    End
======  ========  ======================================  =========  =========================
04a     1808a24   cts_03, wide rule on every leg          130,776    59,095 at 19, stopped
04c     eaa5f9c   cts_03, wide rule on trunk, splitters   25,652     219 at 26, rising, stopped
04b     770c367   cts_02                                  25,798     2 after 40 rounds
======  ========  ======================================  =========  =========================

The experiment exp_c took the clock-tree database of 04a, removed the
wide rule from every net and ran global routing alone: 25,587 at the
first round, 120 after 21 rounds, when it was stopped.

2 Diagnosis
===========

The tree of cts_03 runs 36 legs of 3,487 um, the shorter ones made up by
spurs out and back, and most of them leave the hub east along the south
band. With 0.6 um width and spacing each leg takes about three met3
tracks, so the band ran out of tracks. Without the wide rule the legs
still hold the overflow above a hundred, where the tree of cts_02 leaves
two. Those two are in gcells on bank 4's read edge, on
``link[4].read_data[12]``, ``[13]`` and ``[28]``:

::

   violation type: Vertical congestion
       srcs: net:link\\[4\\].read_data\\[28\\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1366.2000, 1179.9000) - (1373.1000, 1186.8000) on Layer -

The macro leaves one met2 track or none in those gcells once 0.20 is held
back, and the detailed router sees the exact tracks there.

3 Fix
=====

The flow keeps the tree of cts_02 (commit f102954), and the route stage
now lets up to 10 global-route overflows through to the detailed router.
It still fails on any violation that the router leaves. Run 04b then
continued from its clock-tree database as run route_05.

4 Open
======

The skew and slew gains of cts_03 are lost with it. A structural tree
would need fewer, shorter legs (a tree that branches at the hub rather
than 36 legs of one length) before it routes. None of these runs reached
detailed routing.
