..
   -------------------------------------------------------------------------
   cts_08_balance_on_global_routes.rst  Pads set on a global route
   -------------------------------------------------------------------------

=====================================================
Run cts_08: the tree padded again on a global route
=====================================================

1 Cause
=======

Runs cts_05 to cts_07 cured clock-pin slew at its cause and then failed
on balance: the tree stage sets its pads on placement estimates, and the
routed clock wires undo up to 1 ns of that balance, which shows on the
global routes as skew and as port registers far from the mean.

2 Trial
=======

The tree stage with one addition, not committed: after the four pad
passes on placement estimates, the block is routed globally with the
route stage's settings, and two more pad passes (leads of 0.25 ns and
0.15 ns) balance every group against the latest on the global-route
estimate, each inside an incremental global route. It ran on the committed
tree and on the tree of cts_07 (a gate clone for every group), 3 threads
each, on the same placed database as cts_07. Each result was then
routed globally afresh with the route stage's settings, as the route
stage does, by the script that judged cts_07.

3 Results
=========

At ss, on the fresh global route of each tree stage's database. The
first two columns are from run cts_07.

===================================  =========  =========  =========  ==========
Figure                               Committed  cts_07     Committed  cts_07
                                                           + GR pads  + GR pads
===================================  =========  =========  =========  ==========
Pads on the global-route passes      --         --         5,035      6,320
``clk`` skew                         1.179 ns   1.915 ns   1.443 ns   1.016 ns
``clk`` insertion                    5.490-     5.162-     6.239-     6.082-
                                     6.669 ns   7.077 ns   7.681 ns   7.098 ns
``clk`` port registers from mean     0.414 ns   0.731 ns   0.787 ns   0.586 ns
``pclk`` port registers from mean    0.570 ns   0.591 ns   1.690 ns   0.546 ns
Clock pins over 0.25 ns              372        120        382        130
Setup before repair                  -7.181 ns  -2.919 ns  -2.824 ns  -3.225 ns
Setup after the tree (stage report)  -0.354 ns  -0.467 ns  -0.437 ns  -0.735 ns
===================================  =========  =========  =========  ==========

Inside the tree stage the passes brought the port registers to 0.193 ns
(cts_07's tree) and 0.430 ns (committed tree) from the mean on that
stage's own global route. On the fresh global route that the route stage
would make, after the tree stage's repair has changed the data nets, the
balance did not hold: the clock nets take other paths, and the committed
tree came out worse than without the passes. With cts_07's clones the
skew fell to 1.016 ns, the best of the trials, but the port registers
stayed 0.086 ns over sign-off's 0.5 ns, and insertion rose by 0.6 to
1.0 ns.

4 Outcome
=========

Not adopted. Balance read on one global route does not carry to the
next, because the clock nets are routed afresh with the data nets each
time. The cause to work on next is that the clock wires are not fixed
before the signal nets are routed; a tree balanced on its own routed
wires needs the clock nets routed first and kept.

5 Not run
=========

Detailed routing, extraction and sign-off of either trial tree.
