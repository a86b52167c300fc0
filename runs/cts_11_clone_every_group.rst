..
   -------------------------------------------------------------------------
   cts_11_clone_every_group.rst  A clock gate clone for every group
   -------------------------------------------------------------------------

==============================================
Run cts_11: a clock gate clone for every group
==============================================

1 Cause
=======

In signoff_05 four input registers of link 3 were 0.603 ns from the
``clk`` port-register mean at ss, against 0.5 ns. Every leaf under link
3's clock gate arrived 0.56 to 0.98 ns after the mean, because that gate's
own tree spanned 1.9 mm, from the front end at the north edge to the
writer beside bank 3 (run eco_06). The tree stage cloned a gate only for
groups of 8 registers or more, and the smaller groups far from the front
end stayed on the gate, which the stage then placed at the centre of all
its registers.

2 Change
========

Every group but the largest gets a clone of its gate, whatever its size
(``cts.tcl``, gate clones). The trial ran the tree stage of commit
183a294 with that change, with the 0.25 ns margin of route_12, by hand
on route_12's placed database at 4 threads, and then the project's
global-route judge script.

3 Result
========

The figures at ss are given in the following table against route_12's
tree, judged by the same script.

=============================================  ===============  ===============
Figure                                         route_12         cts_11
=============================================  ===============  ===============
Clock gates (clones)                           131 (18)         152 (39)
``clk`` insertion, placement estimate          5.533 to 6.039   5.586 to 6.089
Skew, placement estimate                       0.506 ns         0.503 ns
Port registers from the mean, placement        0.328 ns         0.367 ns
``clk`` insertion, global route                5.732 to 7.079   5.775 to 6.730
Skew, global route                             1.347 ns         0.955 ns
Port registers from the mean, global route     0.665 ns         0.522 ns
Clock sinks over 0.25 ns of slew, global       40               2
route
Clock-net inputs over 0.75 ns, global route    75               30
Setup with ``scan_en`` low, global route       -6.649 ns        -7.250 ns
Hold, global route                             -0.315 ns        -0.214 ns
=============================================  ===============  ===============

The worst global-route paths of both are link 6's reader
(``capture_valid_q`` to ``candidate_hits``), which the route stage
repairs; the next groups read about -1.2 ns in both. The tree stage's
own worst ``clk`` path is the same (-0.699 ns, link 6).

4 Decision
==========

Taken for the next full run, on the global-route judgement only. In
route_12 the port registers read 0.665 ns on the global route and 0.603
ns at sign-off, so 0.522 ns may still miss 0.5 ns after extraction; the
plan's 0.4 ns is not yet in reach. No detailed route or extraction of
this tree has been made.
