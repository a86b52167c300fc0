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

3 State
=======

At the commit that adds this record the global-route stage was running,
so the run has no figure yet.
