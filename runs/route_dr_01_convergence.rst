..
   -------------------------------------------------------------------------
   route_dr_01_convergence.rst  Router violations of route_03 and a clean route
   -------------------------------------------------------------------------

==============================================
Run route_dr_01: violations and a clean route
==============================================

1 Violations of route_03
========================

Run route_03 left 13,588 violations after four bounded passes of the
detailed router. The report was classified by script; the tables below
give the counts by type and layer, and by object.

================================  ======  ======  =====  =====  ==========
Type                              met1    met2    met3   met4   Cut layers
================================  ======  ======  =====  =====  ==========
Short                             6,224   3,012   456    55     5
Metal spacing                     2,540   1,054   184    0      --
Cut spacing and others            13      2       0      0      43
================================  ======  ======  =====  =====  ==========

=============================================  ======
Object                                         Count
=============================================  ======
Signal to signal                               13,013
Signal on a met1 supply rail                   346
Signal at a met1 to met4 supply via stack      157
Cell pin or obstruction                        66
SRAM pin or ring                               6
=============================================  ======

The east strip held 6,961 of them and the slot east of bank 4, where
``read_control`` sits, 2,917. No marker has VPWR and VGND together. Ten
signal nets are each shorted to both rails, which merges the supplies in
LVS, and the 541 groups of shorts match the 547 shorts that sign-off's
LVS read. The shorts against VGND are therefore unfinished signal
routing, not the grid, the SRAM rings or the fill.

2 Cause and trial
=================

With no met2 capacity held back, global routing filled the met2 tracks
that the cell pins need, and the first detailed pass started from 88,448
violations. Global routing of route_03's clock-tree database with four
sets of adjustments (one thread each) gave the figures in the following
table.

=====================================  ==================  ===============
met1 / met2 / met3 / met4              Global route        First pass
=====================================  ==================  ===============
0.30 / 0.00 / 0.10 / 0.00 (route_03)   0 in 21 rounds      88,448
0.30 / 0.20 / 0.10 / 0.00              0 in 25 rounds      54,254
0.30 / 0.30 / 0.15 / 0.05              45 after 19 rounds  --
0.40 / 0.35 / 0.15 / 0.10              1,249 after 11      --
0.20 / 0.25 / 0.10 / 0.05              0 in 26 rounds      60,669
=====================================  ==================  ===============

The second set was routed to the router's own end with fill in place and
no repair or diodes (5 threads): 54,254, 27,909, 25,840, 4,610, 842, 215,
74, 22, 20, 20 and 0 violations in 40 minutes 28 seconds.

3 Fix
=====

The route stage holds 0.20 of met2 back and runs the router to its own
end (commit 1808a24). The full stage with repair on global routes and
antenna rounds was started on the same database but ended with the
session that ran it, in its fourth pass at 36,591 violations, so the
stage as committed has not yet been seen to finish.
