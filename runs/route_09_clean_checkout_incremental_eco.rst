..
   -------------------------------------------------------------------------
   route_09_clean_checkout_incremental_eco.rst  Full run with the new ECO
   -------------------------------------------------------------------------

=====================================================
Run route_09: full run with the incremental ECO round
=====================================================

1 Run
=====

``make signoff`` from a clean clone of commit 10c0ebb, 8 threads, with
``build/`` empty. Before its ECO stage started, the clone pulled commits
88da3b0 and d2ede0e (the ECO stage's incremental reroute and its setup
count with ``scan_en`` low), and the records up to fcada65; they change
only ``flow/eco.tcl`` among the stages' inputs, so every stage up to the
route stage ran on the inputs of 10c0ebb, as a clean run of fcada65 would.
The route stage is the first of the committed flow with the second
electrical repair on global routes. Sign-off of the final database is
run signoff_03.

========  ===============  ========================================
Stage     Time             Outcome
========  ===============  ========================================
Place     22:43 to 22:50   setup -1.402 ns (stage estimate)
Tree      22:50 to 22:58   setup -0.354 ns, as route_08
Route     22:58 to 02:02   global route and both repairs 75 min;
                           detailed route 15 passes to zero; 215
                           antenna nets, then 33, 5 and 1 after
                           three rounds
ECO       02:02 to 02:50   kept (below)
Finish    02:50 to 02:57   GDS, views at three corners
========  ===============  ========================================

2 Route stage
=============

The repair on the global routes found 1,265 slew and 20 capacitance
violations, resized 615 cells and inserted 1,081 buffers; overflow rose
from 5 to 35 (the stage fails above 40). Antenna repair on the global
routes then inserted 5,067 diodes, and 1,573 jumpers on 1,209 nets, in
its first iteration. Extracted at the stage's end (flow's corners):

=====================================  ==========  ==========
Figure                                 route_08    route_09
=====================================  ==========  ==========
Setup, slow (flow's count)             -0.722 ns   -0.852 ns
Hold, fast                             -0.062 ns   -0.129 ns
``clk`` skew, slow                     1.210 ns    1.280 ns
``clk`` port registers from the mean   0.437 ns    0.737 ns
``pclk`` worst clock-pin slew, slow    --          2.373 ns
=====================================  ==========  ==========

The port registers read 0.447 ns from the mean on the global routes
after repair and 0.737 ns once detail-routed and extracted: the clock
nets, routed with the data nets, took other paths (see run cts_08).

3 ECO round
===========

The round repaired on the global-route estimate (226 slew and 6
capacitance violations, 57 cells resized, 141 buffers; setup on 52
endpoints; 139 hold buffers), changed 474 cells and routed again 921
changed nets and 250 nets with a met1 pin just across a global-route cell
edge. The detailed route reached zero violations in about 10 minutes
and two antenna rounds took 11 nets to 0. Extracted:

=====================================  ==========  ==========
Figure (flow's corners)                Before      After
=====================================  ==========  ==========
Setup, scan_en low                     -0.852 ns   -0.626 ns
Hold, fast                             -0.129 ns   -0.003 ns
Slew and capacitance, slow             614 pins    224 pins
Antenna nets                           1           0
``clk`` insertion, slow                4.932-      5.260-
                                       6.212 ns    6.573 ns
``clk`` port registers from the mean   0.737 ns    0.785 ns
=====================================  ==========  ==========

The round was kept. Its antenna round put diodes on ``clock_spine_1``
again, whose rule the global router dropped (GRT-0273), as in run
eco_03. Sign-off then found ``clock_spine_0`` open: the router had ripped
up part of that net (double width and spacing) and left four met3 pieces
under the minimum area, though it reported no violation. A sign-off
``--only routing`` run on the route stage's database passes, and one on
the ECO stage's database finds the same open, so the round made it.

4 Sign-off
==========

See run signoff_03.
