..
   -------------------------------------------------------------------------
   route_22_antennas_in_grt.rst  Repaired RTL with the antenna repair in grt
   -------------------------------------------------------------------------

===========================================================================
Run route_22: the repaired RTL with the global-route antenna repair in grt
===========================================================================

1 Purpose
=========

Runs route_20 and route_21 did not take the RTL of commit 08cf7af
(design review rows R1 to R6) past its route stage (run records route_20
and route_21). Commit f959a24 runs the antenna repair on the global
routes in the global-route stage, on the routes that the global router
holds, and saves ``grt.odb`` after it. This run lays out route_20's
placement and tree with that flow and takes them to sign-off without
ECO rounds.

2 Set-up
========

A clean clone of commit f959a24 whose flow folder holds route_20's
stages tech to cts (copied from route_21's folder, which had them from
route_20), with stamps written for f959a24's inputs by the stage
runner's hash; those inputs differ from 08cf7af's only in a bench line
of ``design.json``, whose synthesized netlist is byte-identical (run
record route_21, section 2). ``FLOW_THREADS=14 make signoff
ECO_ROUNDS=0 JOBS=14`` was started on 2026-12-31 at 17:11. The
global-route stage runs from the tree stage's database.

3 Global-route stage
====================

The global-route stage ran from 17:11 to about 18:55 on 14 threads. Its
overflow figures are route_20's, and the antenna repair now runs before
the save:

.. code-block:: text

   grt: global route overflow 1
   grt: overflow after repair_design 1
   grt: overflow after repair_design on global routes 23
   grt: overflow after repair 23
   clock clk slow: insertion min 5.432 mean 5.652 max 6.293, skew 0.861 ns
   worst slack max -1.533, worst slack min 0.073, tns max -47.575

The stage's report times setup with ``scan_en`` free. A one-thread
session on ``grt.odb`` with ``scan_en`` held low, as in the functional
mode, read -1.027 ns (tns -5.038 ns). The worst path runs from
``link[4].u_bank/u_sram/dout1[21]`` to ``link[4].u_reader/data_q[21]``
through twelve ``wire`` buffers of the repair on the global routes
(4.3 ns from the SRAM pin to the register); next come
``link[3].u_reader/hit_valid[1]`` (-0.943 ns, route_20's worst path),
a read data bit of the configuration registers (-0.833 ns) and the read
control's base bunch (-0.316 ns). The buffer listing of run record
route_23, section 2, counts 699 buffers more than 50 um outside the box
of the cells on their nets.

4 State
=======

The route stage began at 18:55 and was stopped at once, since its
detailed route and antenna rounds (over two hours in route_20) could not
end before every run on the machine was to stop, and the cores went to a
CI trial. ``grt.odb`` is kept; the route stage, finish and sign-off of
this layout, or of a global-route stage with the move of run record
route_23, are still to run.
