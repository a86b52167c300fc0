..
   -------------------------------------------------------------------------
   route_05_repair_at_global_route.rst  New RTL to repair on global routes
   -------------------------------------------------------------------------

=====================================================
Run route_05: new RTL through repair on global routes
=====================================================

1 Run
=====

``make signoff`` from a clean clone, 8 threads. Synthesis to the clock
tree ran at commit 770c367 (the RTL of b7d7e32, the fitted layer RC, the
scan stitch of scan_02, the tree of cts_02 and shift-mode hold repair).
Each later attempt pulled the commit named below into the same clone, and
make redid only the stages whose inputs had changed, which was the route
stage each time. No stage reached detailed routing.

2 Results
=========

The placement and the clock tree give the figures in the following table,
on placement estimates with the fitted RC at ss_100C_1v60 (the placement
figure carries its 0.6 ns margin and the clock-tree figure 0.25 ns).

=================  ==========  ===========  ==========  ========================
Stage              WNS         TNS          Hold        Note
=================  ==========  ===========  ==========  ========================
Placement          -1.402 ns   -13.692 ns   +0.046 ns   46,771 cells, 53% area
Clock tree         -0.463 ns   -1.080 ns    +0.092 ns   shift hold -2.101 to +0.091
=================  ==========  ===========  ==========  ========================

The clock report reads insertion 3.208 to 3.717 ns and skew 0.509 ns at
ss, and 1.267 to 1.489 ns and 0.221 ns at ff, with port registers within
0.085 ns of the mean. The worst placement paths are the readers' pedestal
and threshold stage, which ends on registers pulled toward the compactor
behind a chain of wire repeaters.

Global routing left 2 overflows on bank 4's read edge (run route_04b).
The attempts that followed are listed in the following table.

=======  ========  =========================================================
Attempt  Commit    End
=======  ========  =========================================================
05a      f102954   GRT-0116 in the incremental route after repair_design,
                   which did not allow the 2 overflows (fixed in 1fe46c9)
05b      1fe46c9   stopped on 12 overflows after the repair, over the
                   limit of 10 then set (raised to 40 in e9605d9)
05c      e9605d9   repair done; GRT-0232 in antenna repair on the global
                   routes after 40 minutes, 5,182 diodes in
=======  ========  =========================================================

The repair on global routes of 05c gives the figures in the following
table, on the global-route estimate with the fitted RC.

=================  ==========  ============  ==========
Step               WNS         TNS           Hold
=================  ==========  ============  ==========
Before repair      -4.652 ns   -258.350 ns   -1.156 ns
After repair       -2.344 ns   -40.669 ns    +0.083 ns
=================  ==========  ============  ==========

Setup repair took the worst slack from -4.652 to -2.446 ns on 311
endpoints (201 buffers in, 135 out, 463 cells resized), and the worst
endpoints are ``u_config_regs/access_rdata``. On placement estimates the
path to ``access_rdata[2]`` runs from ``u_cdc_handshake/access_address[3]``
through the register read multiplexer of ``config_regs`` and meets by
0.403 ns, so the global routes add about 3 ns there. The worst hold miss
before repair was an SRAM address pin (``link[6].u_bank/u_sram/addr1[7]``).

3 Diagnosis and fix
===================

The router's incremental modes and ``repair_antennas`` each clear the
allow-congestion setting unless they are given it again, so every reroute
after a route that left overflow stops with an error. Commit 1fe46c9 gave
``-allow_congestion`` to the incremental routes, and the commit after
e9605d9 gives it to each ``repair_antennas`` too. Antenna repair on the
global routes found 2,473 and then 1,391 violations and took 40 minutes,
against about 6 for the repairs before it.

The ``access_rdata`` path from the address has two core cycles in the
RTL: the address is captured at the request strobe and held until the
next access, and ``access_rdata`` loads two edges later. A trial
two-cycle exception from ``u_cdc_handshake/access_address*`` to
``u_config_regs/access_rdata*``, timed on the saved global-route database
of 05c in a fresh session, gave the figures in the following table.

=======================================  ============  ============
Figure                                   Without       With
=======================================  ============  ============
Worst setup                              -2.344 ns     -1.950 ns
Address to ``access_rdata``, setup       -2.344 ns     +10.131 ns
TNS                                      -40.640 ns    -30.448 ns
=======================================  ============  ============

The worst path then runs from ``link[4].u_settings/read_value[0]``, a
link's registered read word, into ``access_rdata``, a true single-cycle
path across the die, and address paths into the counters miss by up to
0.847 ns. An assertion that holds the address stable was seen to fire on
an RTL copy that moves it (at 817 ns in two bench runs), but ``signoff``
rejects a bench that binds into the design, so it must sit in the RTL.
Neither the exception nor the assertion is committed.

4 Not run
=========

Detailed routing, antennas after it, extraction, the ECO stage, the GDS,
the views and ``signoff`` were not reached, so this run gives no sign-off
figure.
