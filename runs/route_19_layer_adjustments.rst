..
   -------------------------------------------------------------------------
   route_19_layer_adjustments.rst  Global-route adjustments, full run of RTL e2415c0
   -------------------------------------------------------------------------

=========================================================================
Run route_19: global-route adjustments on met1 and met2, repaired RTL
=========================================================================

1 Diagnosis
===========

In route_18 (section 2 of its record) the global router's final report
read 451 overflows, 210 of them on met3, with the demand at 45.9% of the
resource. The congestion rounds of route_18d show the router's best at
round 17 (174) and an oscillation after it, so more rounds would not
have removed it. The derated resources of route_18d were 790,985 tracks
on met1 (33.4% held back by the adjustment of 0.30 and the pin
blockages) against 737,834 on met3 (10.0%). met1 and met3 both run
east-west, so the channels' horizontal capacity was set mostly by the
met1 adjustment, while met3, held back least, took the overflow. The
trials below therefore gave back met1 and met2 capacity to the global
router rather than moving cells again.

2 Trials on route_18's database
===============================

Each trial reads the tree stage's database of route_18 (RTL 7ecbcfe,
the placement of ``flow/settings.tcl`` at commit 4c4334f) and runs the
route stage's first global route, with the same commands and 40
congestion rounds, on 3 threads. Only the layer adjustments differ.

==========  ====================================  ========  ======================================  ==============
Run         Adjustments met1, met2, met3, met4    Overflow  Use of derated resource, met1 to met4   Wire length
==========  ====================================  ========  ======================================  ==============
route_18    0.30, 0.20, 0.05, 0.0                 282       --                                      --
route_19a   0.20, 0.15, 0.05, 0.0                 0         49.3%, 47.1%, 38.0%, 24.0%              11,143,086 um
route_19b   0.10, 0.10, 0.0, 0.0                  0         45.6%, 44.0%, 31.2%, 21.0%              10,879,402 um
==========  ====================================  ========  ======================================  ==============

Trial route_19a reached no overflow at round 28 in 4 minutes 54 seconds,
route_19b at round 22 in 2 minutes 47 seconds. The flow takes the
adjustments of route_19a (commit 74bb30d), the smaller change, which
still holds back a fifth of met1 and 15% of met2 for the detailed
router beside the cell pins. The adjustments moved from
``settings.tcl`` into ``route.tcl`` (commit c7734c1), so that a
change to them reruns the route stage alone.

3 Full run
==========

``make signoff FLOW_THREADS=10 JOBS=10`` from a clean clone of commit
74bb30d (RTL e2415c0, the band shares of route_18), started 2026-12-30
at 07:03. Placement ended at 07:13, the tree stage at 07:20, the route
stage at 09:33 and the first ECO round at 11:03. The second ECO round
was stopped at 11:45, before it ended, since its inputs were those of
the first round (section 4).

.. code-block:: text

   place: worst slack -0.056 ns, hold 0.046 ns
   cts: clk slow insertion 5.649 to 6.099 ns, skew 0.450 ns; fast 2.011 to 2.177 ns
   cts: worst path -1.048 ns from scan_en (free in the flow) to u_apb_slave/waiting
   route: global route overflow 0
   route: overflow after repair_design 0
   route: overflow after repair_design on global routes 6
   route: overflow after repair 6
   route: detailed route violations 0
   route: antenna violations after detailed route 254
   route: antenna round 1, 0 violations, 39 antenna violations
   route: antenna round 2, 0 violations, 9 antenna violations
   route: antenna round 3, 0 violations, 4 antenna violations
   route: 4 nets left over the antenna ratio for the ECO stage
   eco: before, setup -0.872 ns with scan_en low, hold -0.724 ns, 557 slew and capacitance violations, 4 antenna violations
   eco: after repair on the estimate, antennas not counted, setup 0.003 ns with scan_en low, hold 0.101 ns, 106 slew and capacitance violations
   eco: detailed route violations 0, antenna violations 35
   eco: antenna round 3, 203 violations, 0 antenna violations
   eco: retry 2, 365 violations, 0 antenna violations
   eco: after, setup -0.464 ns with scan_en low, hold 0.094 ns, 189 slew and capacitance violations, 0 antenna violations
   eco: the round left 365 router violations; the database and extraction of route are kept

The repaired RTL routes: the route stage ended with no router violation
and 4 nets over the antenna ratio, the first layout of RTL e2415c0 to do
so. Its detailed route took about 50 minutes. Timing is not closed on
the route stage's extraction: setup -0.872 ns with ``scan_en`` low and
hold -0.724 ns, with 557 slew and capacitance violations.

The first ECO round repaired all of it on its estimate (setup 0.003 ns,
hold 0.101 ns, 106 slew and capacitance violations) and its detailed
route was clean with 35 antenna violations, but each of its three
antenna rounds and two retries added router violations: 365 at the end,
334 shorts and 31 metal spacing. The round is therefore not kept, and the
database and extraction of the route stage pass on unchanged.

4 Open
======

The second ECO round reads what the first one kept, which is the route
stage's database and extraction, so it would repeat the first round; it
was stopped. The next step is a round whose antenna repair does not add
router violations (the route stage's own three rounds added none), for
example with the diodes placed before the round's detailed route, or
fewer antenna rounds with the remaining nets routed again from their
pins. No layout of RTL e2415c0 has reached finish, so none has been
signed off, and equivalence and gate simulation have not run on its
netlists.

The tree's insertion (5.649 to 6.099 ns at the slow corner) is longer
than route_18's (5.196 to 5.578 ns) on the same band shares; the
placement of RTL e2415c0 differs from that of RTL 7ecbcfe, and this was
not analysed further.
