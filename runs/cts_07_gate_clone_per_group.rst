..
   -------------------------------------------------------------------------
   cts_07_gate_clone_per_group.rst  A clock-gate clone for every group
   -------------------------------------------------------------------------

==============================================
Run cts_07: a clock-gate clone for every group
==============================================

1 Cause
=======

On route_08's tree (the tree of the committed flow), the global-route
estimate at ss puts 372 clock pins over 0.25 ns of slew, on 40 nets
(0.25 ns at ss is about sign-off's 150 ps at typical). 238 of them lie on
the leaf nets of the gated clocks of links 3 and 6. The tree stage gives
a gate a clone for each group of its registers in another region, or
over 700 um away, but only for groups of at least 8 registers. Each of
those two gates clocks its front end at the north edge and keeps small
groups of writer registers (1 to 10) at its bank, 1.2 mm to the south;
the gate stands at the centre of all its registers (link 3's at
y = 1,433 um), and the builder's leaves then span up to 1,243 by
1,330 um. The rest are ``pclk`` leaves (75 pins, worst 1.455 ns on the
net to the APB reset synchronizer), one north-band leaf (15 pins) and a
few pad and channel leaves.

2 Trial
=======

The tree stage of the committed flow with one change, not committed: a
clone for every group of a gate's registers but its largest, whatever its
size. It ran on the placed database of the clean-checkout run at commit
10c0ebb (the run that follows route_08), 3 threads, and both that run's
tree and the trial's were then routed globally with the route stage's
settings and no repair (4 and 3 threads), on the same script.

3 Results
=========

The figures are at ss on each estimate. The committed tree is that of
the clean-checkout run, which equals route_08's (setup after the tree
-0.354 ns in both).

=======================================  ==============  ==============
Figure                                   Committed tree  cts_07
=======================================  ==============  ==============
Gates and clones                         131, 18 clones  152, 39 clones
Leaf pads in the four balance passes     5,420           4,218
Setup after the tree                     -0.354 ns       -0.467 ns
Clock pins over 0.25 ns, global routes   372 on 40 nets  120 on 15 nets
Worst ``clk`` clock-pin slew, global     1.101 ns        0.467 ns
Worst ``pclk`` clock-pin slew, global    1.455 ns        1.389 ns
``clk`` insertion, global routes         5.490-6.669 ns  5.162-7.077 ns
``clk`` skew, global routes              1.179 ns        1.915 ns
SRAM clock pins, global routes           5.689-6.520 ns  5.258-7.070 ns
Port registers from the mean, global     0.414 ns        0.731 ns
Setup on global routes, before repair    -7.181 ns       -2.919 ns
Hold on global routes, before repair     -0.271 ns       -0.967 ns
=======================================  ==============  ==============

The clones cure the gated-clock slew: none of the 238 pins on the leaves
of the two link gates' own nets is left over 0.25 ns, 25 pins remain on
the leaves of two clones, and ``clk``'s worst pin falls from 1.101 to
0.467 ns (a pad's net). ``pclk`` is built by the stock builder and is
unchanged. But the front-end input registers of link 6 (``pin_word``)
now sit on a clone whose tree arrives 0.731 ns after the mean of all
``clk`` sinks on the global routes, against sign-off's 0.5 ns, and the
clock pins of banks 5 and 6 (``clk1``) arrive at 7.07 ns, 0.4 ns later
than on the committed tree. Both are balanced by pads on placement
estimates and part again on the global routes, as in runs cts_05 and
cts_06. Why the new grouping moved those two branches was not traced.

4 Outcome
=========

Not adopted: port-register spread would fail sign-off. With cts_05
(regrouping after the SRAM pins are hung) and cts_06 (regrouping before,
padded), this is the third tree that cures the gated-clock slew at its
cause and fails on the balance that follows it, so clock-pin slew stays
listed with route_08's figure. The common cause is the balance: pads set
on placement estimates, which the routed clock wires undo by up to 1 ns.

5 Not run
=========

Detailed routing, extraction and sign-off of the trial tree.
