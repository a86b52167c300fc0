..
   -------------------------------------------------------------------------
   route_24_widened_move.rst  The widened move of stray buffers in a full run
   -------------------------------------------------------------------------

=========================================================================
Run route_24: the widened move of stray buffers in a run toward sign-off
=========================================================================

1 Purpose
=========

Lay out the RTL with the repairs of design review rows R1 to R6 (RTL of
commit 08cf7af) through finish and the views, and judge the final
database with the full sign-off run and the project's own checks, with
the global-route stage of commit be306ca, which moves every resizer
repair buffer of a signal net that lies more than 50 um outside the box
of its nets' cells back into that box (run record route_23, section 5).

2 Set-up
========

Run route_24 is a clean clone of commit badc9c2 in the machine's cache.
Its stages tech to cts are those of route_20 (a clean clone of 08cf7af,
``make views`` on 8 threads), copied as for route_22: the stage stamps
that ``make`` computed from badc9c2's inputs equal the copied ones, so
``make`` took those stages as done, and the technology view's SRAM paths
were pointed at the clone's own copies of the same files. The command
was

.. code-block:: text

   FLOW_THREADS=14 make signoff ECO_ROUNDS=0 JOBS=14

started on 2026-12-31 at 20:28 UTC. No ECO round ran: the only round
tried on the repaired RTL (run record eco_17) did not keep setup, and a
round takes 45 to 95 minutes.

3 Global-route stage
====================

The stage ran from 20:28 to 22:15. Its lines:

.. code-block:: text

   grt: global route overflow 1
   grt: stray buffers moved 26 times, 82 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair_design 1
   grt: stray buffers moved 462 times, 262 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair_design on global routes 21
   grt: stray buffers moved 24 times, 246 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair 21

The timing repair on the global routes ended at -0.502 ns (7 endpoints,
worst ``link[5].u_writer/expected_slot[4]``), with ``scan_en`` free as
the stage times it. The antenna repair that follows it then inserted
1,830 jumpers and 4,791 diodes in five rounds (2,614 violations before
it, 5 after), and the stage's closing report reads -1.344 ns, tns
-32.108 ns and hold 0.063 ns. Timed by the one-thread session of run
record route_23 with ``scan_en`` held low:

.. code-block:: text

   run          setup wns   setup tns
   route_22     -1.027 ns   -5.038 ns
   route_23     -0.956 ns   -4.158 ns
   route_23b    -0.598 ns   -2.178 ns   (trial, no repair after the move)
   route_24     -0.878 ns   -4.221 ns

Ten endpoints of ``clk`` fail: three bits of ``link[5].u_writer``'s
``expected_slot`` (-0.878, -0.870, -0.451 ns), the configuration
registers' ``access_error`` (-0.397 ns) and ``link_in_bounds[6]``
(-0.335 ns), the read control's ``base_bunch[8]`` (-0.199 ns), two
counter gates and two gate clones (-0.150 to -0.077 ns) and
``link[0].u_front_end/expected[6]`` (-0.085 ns). The worst path starts at
``u_bunch_counter/phase``, crosses the block to link 5's writer through
six repair buffers, and inside the writer runs through a chain of seven
repair buffers between two of its gates (2.529 ns) and one of six
``wire`` buffers between two others (2.010 ns), of the path's 12.272 ns,
with the capturing clock 0.580 ns earlier than the launching one.
The recovery paths from the core reset
synchronizer pass with 0.594 ns at least.

The stage's own figure, with ``scan_en`` free, went from -0.502 ns after
its timing repair to -1.344 ns after its antenna repair. The trial
route_23b moved buffers on global routes whose antenna repair was already
done, and repaired nothing after the move; here the antenna repair runs
after the moves. How much of the gap to the trial comes from the 4,791
diodes and 1,830 jumpers was not measured: no session timed the stage's
database before the antenna repair with ``scan_en`` low.

4 Route stage
=============

The route stage began at 22:15 on ``grt.odb``. Its detailed route ended
with no router violation after 15 passes, at 23:31, as route_20's did
after 10:

.. code-block:: text

   pass          0        1       2       3      4      5    6    7    8    9  10  11  12  13  14
   route_20  98,876  63,877  58,922  11,587  2,599    942  426  193  ...
   route_24  98,766  62,202  59,470  11,958  2,937  1,202  620  380  228  134  40  37  10   6   0

   route: detailed route violations 0
   route: antenna violations after detailed route 268

The antenna check found 268 nets (328 pins) over the ratio, against
route_20's 302. The first antenna round inserted 545 diodes, filled the
rows again, and routed in detail again. That route did not converge.
Its violations after each pass:

.. code-block:: text

   passes 0 to 9    23,778  7,592  6,295  1,409  526  351  319  298  263  249
   passes 10 to 19     221    216    213    198  178  173  161  247  195  176
   passes 20 to 26     126    119    119    115  111  328  180

Each pass took three to five minutes. After pass 26 the 180 violations
were 152 shorts (55, 47 and 50 on met1 to met3) and 28 spacing
violations on met3. In route_20 the first antenna round, on 302 nets,
ended with no router violation and 25 nets over the ratio. The router
writes its report only at the end of a route, so where this round's
violations lie was not seen.

A one-thread OpenROAD session read ``grt.odb`` and measured the cells on
each of the 268 nets that the check listed after the detailed route: the
span of their cells (width plus height of the box) is 168 um at the
tenth percentile, 479 um at the median and 828 um at the ninetieth, with
189 nets over 300 um and none under 100 um, and their centres spread
over the whole core, no square of 500 um holding more than 28. 196 of
them are nets of repair buffers (named ``net`` and a number). The round's diodes
therefore went to long nets all over the block rather than to one
crowded region; why their reroute does not converge where route_20's
did was not found.

5 Result
========

The run was stopped at 01:17 on 2027-01-01 in the first antenna round's
detailed route, after pass 26 at 180 violations, since at its rate the
three antenna rounds, extraction, finish, the views and the full
sign-off run could not end in the time left for this record. It has no
route-stage database, extraction or sign-off; ``grt.odb`` and the stages
before it are kept in the machine's cache.

6 Open
======

- The first antenna round's detailed route does not converge on this
  layout, and where its violations lie is not known. The route stage's
  router now writes its violations every fifth pass, and the stage saves
  its detailed routes before the antenna rounds (``route_detailed.odb``), so that the next run shows
  them and the rounds can be examined on the saved routes without
  routing again. The round is changed only once its report is read.
- Setup with ``scan_en`` low is -0.878 ns on the global routes; the
  repair buffers that the move leaves (246) and the chains of ``wire``
  buffers inside one unit remain (run record route_23, section 6).
- Hold after the stage is 0.063 ns, below the 0.1 ns margin of the hold
  repair.
- No layout of the repaired RTL has reached finish, so it has no
  sign-off run, gate simulation on its netlists or equivalence check.
