..
   -------------------------------------------------------------------------
   route_21_split_route_stage.rst  Route stage of RTL 08cf7af and sign-off
   -------------------------------------------------------------------------

===========================================================================
Run route_21: the repaired RTL's route stage from saved global routes
===========================================================================

1 Purpose
=========

Run route_20 laid out the RTL of commit 08cf7af (design review rows R1
to R6) and was stopped in the third antenna round of its route stage,
after about 5.5 hours of that stage on 8 threads (run record route_20).
Its database after the repair on the global routes had been saved. This
run splits the route stage in two, so that the saved global routes are
a stage of their own, and takes route_20's stages up to that point to
finish and sign-off without ECO rounds, since the rounds of route_19 and
eco_17 on the repaired RTL were not kept.

2 Set-up
========

Commit fdbcb60 splits ``flow/route.tcl`` into ``flow/global_route.tcl``
(stage ``grt``: global route and the repairs on the global routes,
``grt.odb``) and ``flow/route.tcl`` (stage ``route``: antenna repair on
the global routes read back from ``grt.odb``, decap and fill, detailed
route, antenna rounds and extraction), with their shared settings in
``flow/route_settings.tcl``. The commands of the global-route stage and
their order are those of route_20's route stage up to its save.

The run is a clean clone of fdbcb60 whose flow folder is a copy of
route_20's: the stages tech to cts as route_20 ran them at 08cf7af, and
route_20's ``route_global.odb`` as ``grt.odb``, with the first 323 lines
of route_20's route log (up to the save and its timing report) as the
global-route stage's log, their four summary lines' prefix changed from
``route:`` to ``grt:`` for the stage's own report. The stamps were
written for fdbcb60's inputs with the stage runner's hash. Between
08cf7af and fdbcb60 the inputs of the stages up to cts differ only in a
bench line of ``design.json``; a synthesis of ``design.json`` at commit
0736308 gave a ``synth.v`` byte-identical to route_20's. The copied
technology set-up names the SRAM views in route_20's folder, which were
kept unchanged.

Then ``FLOW_THREADS=14 make signoff ECO_ROUNDS=0 JOBS=14`` was started
on 2026-12-31 at 14:56, to run the route stage, pass its database through
both ECO stages unchanged, and run finish, the views, the full sign-off
run with ``--record`` and the project's own checks.

3 Run
=====

The route stage read the global routes back from ``grt.odb``. Its
antenna repair on them found the same 2,572 violations as route_20's
single session, and then went another way: 1,716 jumpers on 1,344 nets
where route_20 put 1,675 on 1,321, and 2 nets left after five iterations
where route_20 left 5. The detailed route began at 14:58 and converged
far more slowly than route_20's on the same placement (violations after
each pass):

.. code-block:: text

   pass          0        1       2       3       4       5      6      7
   route_20  98,876  63,877  58,922  11,587   2,599     942    426    193
   route_21 147,322  97,512  91,906  29,590  17,663  13,604 12,308 11,821

After pass 7 (at 17:10) route_21 still had 5,261 shorts on met1, 3,476
on met2, 1,311 on met3 and 223 on met4, where route_20 had 504, 142, 5
and 4 after pass 5. After pass 3 its wire on met3 and met4 was 1,949 and
870 mm against route_20's 2,070 and 1,017 mm. The run was stopped as not
converging: at its rate it would not have reached zero, three antenna
rounds and sign-off in the time left.

4 Cause
=======

A separate OpenROAD session on one thread read ``grt.odb``, listed the
guides of every net, loaded the global routes (``grt::have_routes``),
ran the same antenna repair and listed the guides again. The loaded
routes gave back the same 906,990 guides. After the repair, the 4,480
nets that it touched had 9,796 guides on met3 and 2,238 on met4, where
they had 13,495 and 3,684 before (27% and 39% fewer), and more on met1
and li1. The repair's incremental reroute of routes read back from the
database thus pushes those nets down into the layers where the cell
pins are, which fits the shorts on met1 and met2 of the table above.
The guides after route_20's repair in its own session were not saved,
so they could not be compared; the thread count (14 here, 8 in
route_20) also differs. Commit f959a24 therefore moves the antenna
repair on the global routes into the global-route stage, before
``grt.odb`` is saved, so that the route stage starts with the detailed
route on the guides of the session that made the routes, and run
route_22 lays out the same placement and tree with it.

5 Timing on the global routes
=============================

The same kind of session (one thread) read ``grt.odb``, estimated
parasitics on the global routes and timed setup with ``scan_en`` held
low as the functional mode holds it: worst slack -1.315 ns, tns
-3.358 ns, with the stage margin off. The route stage's log gives
-1.571 ns with ``scan_en`` free. The worst path runs from
``link[3].u_reader/data_q[18]`` (a read data register at the bank) to
``link[3].u_reader/hit_valid[1]``: three wire buffers (``clkbuf_16``,
two ``buf_16``, the last driving 0.547 pF) carry the bit to the reader's
logic, 1.621 ns in one buffer stage, then a ``mux4``, an exclusive-or and
six ``maj3`` cells of the charge comparison; the launching register's
clock arrives 0.527 ns after the capturing one's. The next worst
endpoints are at -0.292 ns and above (a counter gate of the
configuration registers, a bounds flag, the read control's base bunch).
As in ``route_16``, whose worst path was ``link[6].u_reader/hit_valid[0]``,
the reader's distance from its bank's read data registers decides
setup.
