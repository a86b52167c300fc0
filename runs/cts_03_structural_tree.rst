..
   -------------------------------------------------------------------------
   cts_03_structural_tree.rst  Clock tree by structure with inverter legs
   -------------------------------------------------------------------------

===============================================
Run cts_03: equal-length legs, roots and leaves
===============================================

1 Cause
=======

Extracted at sign-off (signoff_01), the tree of cts_02 read 3.660 to
4.806 ns of insertion and 1.146 ns of skew at ss_100C_1v60, and 179 clock
pins over 150 ps of slew at typical. Its trunk buffers drove about 400 fF
(``clock_spine_buffer_1``, 0.61 ns slew at ss), the stock builder below the
taps gave gated and free branches two to four levels each, and about 1,400
pads balanced what was left. All of it was judged on wire C at 0.37 of
extraction.

2 Tree
======

``clkinv_16`` stages on wide met3 and met4 (0.6 um width and spacing) run
from a hub on the south band, where the free column at x = 744 um crosses
it. The script picks the hub for the shortest path from the pin to the
farthest group. One splitter level drives 36 group legs, all 3,487 um long
in 7 stages, the shorter ones made up by a spur out and back, and 160 tap
legs of one stage follow. Each register tap (at most 300 um and 100
registers) and each clock gate drives a ``clkbuf_16`` root, and each root
drives ``clkbuf_16`` leaves of at most 16 pins within 80 um. Gates are
cloned to groups of the same size (121 clones). ``pclk`` gets the same
structure from a ``clkbuf_16`` at its pin. Six SRAM clock pins hang on a
leaf within 60 um and ten get a ``clkbuf_8`` fed from the nearest leaf's
tap. The leg ends arrive within 0.06 ns of each other at ss, so the skew
left comes from below the taps and from the SRAM buffers.

3 Results
=========

The figures below are placement estimates with the fitted layer RC
(run rcfit_01), one corner per session, on route_03's placement
(``FLOW_DIR=build/cts_dev3``, 3 threads), for the old and the new tree.

==========================================  ===============  ===============
Figure                                      cts_02           cts_03
==========================================  ===============  ===============
Insertion, ss_100C_1v60                     3.860-5.453 ns   4.412-5.053 ns
Skew, ss_100C_1v60                          1.593 ns         0.640 ns
Skew, tt_025C_1v80                          1.200 ns         0.424 ns
Skew, ff_n40C_1v95                          0.582 ns         0.218 ns
Port registers from the mean, ss            0.410 ns         0.136 ns
Clock pins over 150 ps at tt, clk and pclk  157 and 68       1 and 0
Pads                                        1,740            1,935
==========================================  ===============  ===============

Variants tried and dropped: two splitter levels (about 0.3 ns later), the
stock builder below the taps (the latest gated trees reached 4.8 to 5.0 ns
before pads), gates driving their leaves directly (0.6 ns later), SRAM pins
on taps of their own (a second stage on tap legs up to 931 um, 0.3 ns
later), and the builder with smaller clusters on ``pclk`` (1.2 ns of slew).

4 Open
======

Insertion misses 3.5 ns on this estimate. The leg ends arrive at 2.6 to
2.8 ns at ss over about 4.7 mm of trunk, and the tap, root and leaf stages
add about 1.2 ns. The fitted clock wire R (about 1.1 ohm/um, from the
block's clock nets, most of them narrow met1 and met2 leaves) is high for
the wide trunk wires, and the old tree read 0.2 to 0.6 ns above its
extraction on this estimate, so the extracted figure is expected lower.
The tree was not routed or extracted in this run, and pads did not go
down.
