..
   -------------------------------------------------------------------------
   cts_12_clock_repeaters.rst  Repeaters on long clock wires
   -------------------------------------------------------------------------

=========================================
Run cts_12: repeaters on long clock wires
=========================================

1 Cause
=======

In signoff_05 seven clock nets above the leaves broke the slew limit of
0.75 ns at ss, with 125 of the 237 pins over (57 of them antenna
diodes on those nets): legs whose ``clkbuf_16`` at the hub drives up to
2 mm of wire to their clock gates, link 6's and link 7's gated trees,
and the tree builder's top nets of the south band, channel A and
``pclk``, which reach 1.2 to 1.7 mm from their driver. On a global route
of route_13's tree (the tree stage of commit e00844d) the project's
global-route judge script counts 33 clock-net inputs over 0.75 ns, the
worst 1.59 ns at the clock gates of links 0 and 1 on the leg
``clock_north_gates_0``.

2 Change
========

After the long leaves are split, the loads of every clock net (the
spine excepted) that lie more than 900 um from its driver take a
``clkbuf_16``, which drives them, halfway to their centre, and the step
repeats on the new nets up to three times; the balance then pads the
other sinks against the added stage. Trial a put the repeater on the
straight line between driver and loads, trial b at the middle of the
L-shaped way that crosses fewer banks. Both ran the tree stage of commit
e00844d with the change by hand on route_13's placed database at 4
threads, followed by the project's global-route judge script.

3 Result
========

The figures at ss are given in the following table; each trial placed 23
repeaters.

=============================================  ===============  ===============  ===============
Figure                                         route_13 tree    Trial a          Trial b
=============================================  ===============  ===============  ===============
``clk`` insertion, placement estimate          5.598 to 6.089   5.153 to 5.562   5.335 to 5.794
``clk`` port registers from the mean,          0.346 ns         0.128 ns         0.136 ns
placement
``pclk`` insertion, placement estimate         3.004 to 3.166   3.661 to 3.836   3.839 to 4.018
Clock-net inputs over 0.75 ns, placement       9                0                0
``clk`` insertion, global route                5.790 to 6.958   5.364 to 9.035   5.573 to 6.765
``clk`` skew, global route                     1.169 ns         3.671 ns         1.192 ns
``clk`` port registers from the mean, global   0.756 ns         0.459 ns         0.643 ns
route
``pclk`` skew, global route                    0.413 ns         0.385 ns         1.154 ns
``pclk`` port registers, global route          0.288 ns         0.236 ns         0.938 ns
Clock-net inputs over 0.75 ns, global route    33               15               25
Setup with ``scan_en`` low, global route       -3.318 ns        -4.647 ns        -5.789 ns
Hold, global route                             -0.272 ns        -3.055 ns        -0.482 ns
=============================================  ===============  ===============  ===============

In trial a the south root's repeater stood at (714, 373 um), in the
channel between banks 5 and 6, and its input read 4.68 ns of slew on the
global route, which put the SRAMs of the south row 9.0 ns late. In trial
b that repeater moved to the band above the row, but the ``pclk`` net
that crosses the south row to its registers below it kept 1.32 ns at its
repeater's input, through the 90 um channel beside bank 7 that also
carries the spine, and ``pclk`` lost its balance on the global route.
Leg ``clock_channel_a_gates_0`` reaches only 760 um and got no repeater,
but its eleven gates of links 1 and 4 still read 1.18 ns.

4 Decision
==========

Not taken: trial b had fewer clock-net misses than route_13's tree (25
against 33) and ``clk`` port registers nearer their mean, but worse
setup on the global route and a ``pclk`` tree out of balance. The
findings for a next attempt are that a reach of 900 um leaves legs of
760 um over the limit, and that wires which cross a bank row need their
repeater placed by the channel they take rather than by the straight
line.
