..
   -------------------------------------------------------------------------
   eco_01_global_route_round.rst  ECO round on global-route estimates
   -------------------------------------------------------------------------

===============================================
Run eco_01: ECO round on global-route estimates
===============================================

1 Cause
=======

In run route_07 the ECO round took setup at ss_100C_1v60 from -2.159 to
-4.889 ns and the worst slew from 5.404 to 8.969 ns. Its log shows the
cause: with only the extraction loaded, the resizer had no estimate for
the nets that it added or changed (EST-0027, "Using wire load models"),
so it sized every new repeater as if it drove bare pins. Its incremental
detailed route then stopped with DRT-1231, and the fallback routed every
net again.

2 Runs
======

The ECO script of the working tree ran alone on route_07's route-stage
database and extraction, with the functional constraints of commit
e98e29c (which carry the read exception), 6 threads, in four attempts.
Each attempt is listed with what stopped it.

=====  ==========================================  =====================================
Try    Change                                      Result
=====  ==========================================  =====================================
1      Global route, estimate, extraction read     EST-0104 (inconsistent parasitics
       again over the estimate                     state) at ``repair_design``
2      Extraction not read again; fill taken out,  EST-0104 again
       estimate repeated
3      Fill taken out before the first estimate    RSZ-0074 at ``repair_design``: the
                                                   global route of a reset net reaches
                                                   22 of its 23 pins
4      Nets whose global route misses a pin        Repair done; detailed route stopped
       (EST-0026, six reset nets) left out         with DRT-1231 twice (below)
=====  ==========================================  =====================================

The estimator keeps a list of nets changed since its last estimate, which
a new estimate does not clear, and the resizer refuses to start while the
list is not empty. Taking the fill out after the first estimate put the
supply nets on it.

Before the round, the extraction and the global-route estimate read as
given in the following table, at ss for setup and slew and ff for hold.

=================================  ==========  =========  ==================
Parasitics                         Setup       Hold       Slew and cap pins
=================================  ==========  =========  ==================
Extraction (route stage)           -1.139 ns   +0.039 ns  3,136
Global-route estimate              -1.311 ns   -0.003 ns  3,143
After the round, on the estimate   -0.558 ns   +0.100 ns  211
=================================  ==========  =========  ==================

The global-route estimate sees the slew misses that the extraction sees,
where the route stage, which repairs slew on placement estimates, had
found 15. The round found 1,324 slew and 19 capacitance violations,
resized 643 cells, inserted 1,061 buffers in 965 nets and 49 hold
buffers, and changed 2,160 cells in all. Repair took about five minutes.

3 Detailed route
================

The incremental detailed route stopped with DRT-1231 on 12 pins, 5 of
them among the 6 on which route_07's round had stopped, although the two
rounds changed different cells. With every signal wire taken off it
stopped again, on two clock buffers whose wires it had kept. With every
wire taken off, the third route of the session did not converge: 137,172
violations after the first pass and 59,959 after the seventh, mostly
shorts on met1 and met2, where route_07's full route had fallen from
72,038 to 6,336 by the fourth pass. The run was stopped there. The
third route followed two failed routes in the same session, and whether
that caused the shorts was not traced.

4 Outcome
=========

Commit 4c02716 takes the fill out before the estimate, leaves out nets
whose global route misses a pin, takes every wire off after the round and
routes the block once from the guides of the ECO's own global route, and
keeps the round only if, extracted, no class is worse and one is better.
Run eco_02 ran that commit on the same database at 3 threads. The repair
gave the same figures as above, and the full route, the first of its
session, did not stop on DRT-1231, but it converged slowly: 78,790,
42,216, 38,900, 8,596, 3,317, 2,015, 1,577, 1,283 and 1,185 violations in
its first nine passes. It was stopped there, and the ECO stage of run
route_08 showed the same slow convergence on its own database.

5 Not run
=========

Extraction after the round, the antenna round, and the comparison that
keeps or drops the round, in either run.
