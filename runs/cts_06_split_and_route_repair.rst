..
   -------------------------------------------------------------------------
   cts_06_split_and_route_repair.rst  Leaf split and route-stage slew repair
   -------------------------------------------------------------------------

=======================================================
Run cts_06: leaf split and slew repair on global routes
=======================================================

1 Cause
=======

Two misses of run route_08 have causes found in its reports and in route_07's
routed database.
Clock-pin slew (879.8 ps at typical on 342 pins) sits on leaf nets of the
gated link clocks of links 3 and 6, whose 8 to 22 sinks span up to
1,242 by 1,330 um, and on a few ``pclk`` leaves (route_07's route-stage
database, ``clk`` and ``pclk`` sinks over 0.25 ns of slew at ss: 353 pins
on 40 nets). Slew at ss (3,085 pins) is missed because the route stage
repairs electrical limits on placement estimates, which found 15
violations, while the global-route estimate of the routed layout finds
3,048 (run eco_01).

2 Trial
=======

A side flow from route_08's placed database (same commit, 4 threads)
with two changes, neither committed:

- Clock tree: the regrouping of run cts_05 (its fifth variant, before the
  SRAM clock pins are hung, with ``pclk`` padded like ``clk``), at 60 um
  and 12 pins per group, on every clock net with a sink over 0.15 ns of
  slew at ss on placement estimates.
- Route stage: after the electrical repair on placement estimates and
  its incremental global route, a second ``repair_design`` on the
  global-route estimate, then legalization inside an incremental global
  route.

3 Results
=========

The regrouping found 134 nets and inserted 715 buffers. The tree and the
global route compare with route_08 as given in the following table, at
ss on each stage's estimate.

=====================================  ====================  ====================
Figure                                 route_08              cts_06
=====================================  ====================  ====================
Leaf pads in the four balance passes   5,420                 9,094
Worst clock-pin slew, tree             1.296 ns              0.292 ns
Worst clock-pin slew, global routes    1.101 ns              0.313 ns
Insertion, global routes               5.490-6.669 ns        5.742-7.412 ns
Skew, global routes                    1.179 ns              1.670 ns
Port registers from the mean           0.414 ns              0.758 ns
Setup after the tree                   -0.354 ns             -0.491 ns
Setup on global routes, before repair  -7.181 ns             -3.386 ns
Setup after repair                     -1.227 ns             -3.231 ns
TNS after repair                       -21.575 ns            -415.915 ns
=====================================  ====================  ====================

The second electrical repair on global routes found 1,328 slew and 28
capacitance violations, resized 656 cells and inserted 1,185 buffers. It
ran for about 45 minutes, where the same repair in the ECO stage of run
eco_01 took about five; the cause was not traced. Global-route overflow
rose from 7 to 26.

On the global routes the regrouped tree, padded level again in each new
group (9,094 pads) and with its SRAM clock pins up to 7.183 ns, read
1.670 ns of skew and -3.231 ns of setup after repair.

The route stage then ran to its end: zero router violations, 235 antenna
nets after the detailed route and 39, 4 and 1 after its three rounds.
Sign-off judged the extracted route-stage database in an ``--only`` run
(slack, electrical, clocks, corners, parasitics, antenna; 8 threads), as
it did route_08's. The two compare as given in the following table.

=======================================  =====================  =====================
Sign-off item                            route_08               cts_06
=======================================  =====================  =====================
Setup at ss                              -0.681 ns, 12 ends     -1.588 ns, 7 ends
Hold, every corner                       -0.071 ns at tt        passes
Slew over 0.75 ns at ss, tt, ff          3,085, 614, 112 pins   584, 78, 25 pins
Capacitance over at ss                   17 pins                2 pins
Clock-pin slew at tt                     879.8 ps, 342 pins     187.2 ps, 1 pin
Port registers from the mean, clk, ss    passes                 0.595 ns on 34 of 476
Antenna nets                             2                      1
=======================================  =====================  =====================

The flow's own extraction reads ``clk`` insertion 5.188 to 6.645 ns with
1.457 ns of skew at ss (route_08: 4.951 to 6.161 ns, 1.210 ns), and
``pclk`` 0.422 ns (0.826 ns). The worst setup path is again the pedestal
stage of link 6, from ``capture_half_q`` to ``candidate_hits[21]``.

4 Outcome
=========

- The second electrical repair on the global routes is adopted in the
  route stage, in the commit of this record: it took slew misses at ss from
  3,085 to 584 pins and capacitance from 17 to 2. Clock nets are outside
  its reach, so the gain is the data nets'. Its effect on setup cannot be
  told apart from the tree's in this run.
- The regrouped tree is not adopted. It closes clock-pin slew but for one
  pin, and costs port-register skew (0.595 ns against 0.5 ns) and 0.5 ns
  more of skew on the global routes, since the balance pads each new
  group. The next trial keeps the regrouping and balances the new groups
  by placing their buffers rather than by pads.

5 Not run
=========

The ECO stage, finish, views and a full sign-off run of this trial.
