..
   -------------------------------------------------------------------------
   eco_17_antenna_rounds.rst  ECO round routing, trials on route_19's database
   -------------------------------------------------------------------------

=========================================================================
Run eco_17: router passes and global route of the ECO round
=========================================================================

1 Cause
=======

The first ECO round of route_19 routed its nets with no violation, but
its antenna rounds and retries left 365 router violations, and the round
was not kept. The router's report named link[7].u_settings/net17576 in 359
of them, as shorts with the SRAM of bank 7 and with the supplies. The
round's global route had given that net a met2 guide 440 um long straight
across the SRAM. That global route, with adjustments of zero and 5
congestion iterations, left 91 cells over capacity, 83 of them cells of
no capacity at all, and the antenna repair reroutes the nets that gain a
diode on the same solution.

The router was also capped at 25 passes, and pass 25 is one that rips up
whole windows. Antenna round 1 stood at 15 violations after pass 24 and
ended at 47 after pass 25.

2 Trials
========

Both trials read the route stage's database of route_19 (RTL e2415c0,
commit 74bb30d) and run the first ECO round of ``flow/eco.tcl``. Both
run the router's own schedule of 64 passes. A third trial with the route
stage's adjustments and 40 iterations gave 51 detoured nets (57 mm) and
15 cells over capacity, and was stopped after its global route.

==========  ==========  ================  ===============  ===============  ==========
Run         Iterations  Detoured nets     Over capacity    Router result    Threads
==========  ==========  ================  ===============  ===============  ==========
eco_17a     5           7 (6.9 mm)        91 cells         not converged    4
eco_17b     40          29 (29.2 mm)      8 cells          clean            8
==========  ==========  ================  ===============  ===============  ==========

In eco_17a the same net, net17576, kept 1 to 7 violations through four
antenna rounds and two retries of 64 passes each, so the pass cap alone
does not mend the round. In eco_17b the first detailed route ended clean
with 47 antenna violations, and three antenna rounds ended with 0 router
and 0 antenna violations (60, 11 and 3 nets gained a diode).

.. code-block:: text

   eco: before, setup -0.872 ns with scan_en low, hold -0.724 ns, 557 slew and capacitance violations, 4 antenna violations
   eco: after, setup -1.006 ns with scan_en low, hold 0.099 ns, 240 slew and capacitance violations, 0 antenna violations
   eco: the round made a class worse or none better; the database and extraction of route are kept

The flow takes the settings of eco_17b (40 iterations, adjustments of
zero, 64 passes).

3 Open
======

The round of eco_17b was not kept, since setup on extraction fell to
-1.006 ns against -0.872 ns before it, while the estimate had read 0.003
ns. The worst path runs from the core reset synchronizer through a
buffered reset net of 9 ns across the die to the enable of a clock gate
in ``config_regs``, through a round buffer (eco1_wire_buffer_2420311)
that drives 0.487 pF at a slew of 0.847 ns. Next come paths from
``LATENCY`` to the write window of link 3 (-0.786 ns). The detours of the
global route with 40 iterations were not traced to these paths. The
second round was not run on this database, because the first round's
database was not kept.
