..
   -------------------------------------------------------------------------
   route_20_repaired_rtl_full_run.rst  Full run and sign-off of RTL 08cf7af
   -------------------------------------------------------------------------

===========================================================================
Run route_20: layout of the repaired RTL, signed off without ECO rounds
===========================================================================

1 Purpose
=========

The RTL at commit 08cf7af holds the repairs of design review rows R1 to
R6. Rows R1 to R5 were laid out as route_19 (RTL e2415c0), which was
routed but whose ECO rounds were not kept (run records route_19 and
eco_17). Row R6 adds held copies of ``LATENCY`` and ``LAG_LIMIT`` in the
read control, the front ends' write windows on the held ``LATENCY`` and
the enable wait. This run lays out that RTL once with the flow of
route_19 and eco_17 and signs the result off.

2 Run
=====

``make views`` with ``FLOW_THREADS=8`` in a clean clone of commit
08cf7af, started 2026-12-31 at 02:48. Synthesis ended at 02:51,
placement at 03:14 and the tree stage at 03:27. The route stage's
detailed route began at 05:17 and ended with no router violation at
06:40, after 10 passes; the antenna rounds followed. Setup on the
estimate after repair on the global routes was -1.571 ns (tns -49.4 ns)
with hold 0.100 ns, against -2.264 ns and -0.064 ns before it.

.. code-block:: text

   synth: 57,357 cells, 8 SRAMs
   floorplan: cells 565978 um2, SRAMs 2276308 um2, core 2853.84 x 2137.92 um, utilization 0.466
   place: worst slack -0.781 ns, hold 0.046 ns
   clock clk slow: insertion min 5.269 mean 5.381 max 5.586, skew 0.317 ns, SRAM 5.331 to 5.466 ns
   clock clk fast: insertion min 1.875 mean 1.937 max 2.024, skew 0.148 ns
   cts: worst slack -0.331 ns (tns -0.960), hold 0.088 ns
   route: global route overflow 1
   route: overflow after repair_design 1
   route: overflow after repair_design on global routes 23
   route: overflow after repair 23
   route: detailed route violations 0
   route: antenna violations after detailed route 302
   route: antenna round 1, 0 violations, 25 antenna violations
   route: antenna round 2, 0 violations, 3 antenna violations

Setup at placement and after the tree is on the estimate, with the
register pull of flow version 1.2 at placement.

3 Result
========

The route stage was stopped in its third antenna round, with every
run on the machine, so the run has no route-stage database, extraction
or sign-off. The database that it saved after the repair on the global
routes (``route_global.odb``) and the stages before it were kept, and
run route_21 goes on from there with the route stage split in two (run
record route_21).

Setup on the estimate at global route (-1.571 ns) is worse than after
the tree (-0.331 ns), the pattern of route_19, where the global routes
of the repaired nets run well over their pin spans.
