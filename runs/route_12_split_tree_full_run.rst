..
   -------------------------------------------------------------------------
   route_12_split_tree_full_run.rst  First full run of the split-leaf tree
   -------------------------------------------------------------------------

===================================================================
Run route_12: full run on the split-leaf tree, sign-off signoff_05
===================================================================

1 Run
=====

``make signoff`` from a clean clone of commit 7c013c9, whose flow inputs
are those of commit 82e7ffd: the tree of commit 54f7d15 (long clock
leaves split, clock wires estimated on met3 and met4, SRAM pins balanced
on their own net, ``pclk`` entry buffer), the legalization of the cells
that each antenna repair adds, and the ECO round on the route stage's
extraction. No file was pulled into the clone while it ran, and no stage
was started by hand. Flow threads 8, sign-off 8 jobs. Started 17:08; the
route stage ended at 19:05, the ECO stage at 19:46, the views at 19:50,
the sign-off command at 20:24.

2 Route stage
=============

The stages up to the route stage gave the same figures as route_11's
(same inputs). The route stage went past route_11's stop:

.. code-block:: text

   route: global route overflow 5
   route: overflow after repair 30
   route: detailed route violations 0
   route: antenna violations after detailed route 223
   route: antenna round 1, 0 violations, 25 antenna violations
   route: antenna round 2, 0 violations, 6 antenna violations
   route: antenna round 3, 0 violations, 1 antenna violations
   route: 1 nets left over the antenna ratio for the ECO stage

The detailed router reached zero violations in 14 passes (70,665 in the
first). On the route stage's extraction, setup was -1.083 ns with
``scan_en`` low (link 6's reader, ``data_q`` and ``capture_half_q`` to
``candidate_hits``) and hold -0.060 ns at the fast corner.

3 ECO stage
===========

.. code-block:: text

   eco: before, setup -1.083 ns with scan_en low, hold -0.060 ns, 470 slew and capacitance violations, 1 antenna violations
   eco: 12 clock leaves with pins at 0.2 ns or more at the slow corner, 6 drivers sized up
   eco: 67 signal nets with a slew miss, 62 of them buffered halfway
   eco: after repair on the estimate, antennas not counted, setup -0.392 ns with scan_en low, hold 0.100 ns, 148 slew and capacitance violations, 0 antenna violations
   eco: after, setup -0.464 ns with scan_en low, hold 0.101 ns, 237 slew and capacitance violations, 0 antenna violations
   eco: the round is kept

The round routed 448 nets again from their guides, needed two antenna
rounds (38 and 7 nets gained a diode) and left no router violation and
no net without a wire. Six of the twelve slow leaves were already driven
by a ``clkbuf_16`` and were left.

4 Sign-off, signoff_05
======================

Verdict SIGNOFF FAIL, 24 checks passed. Antenna failed only on its
pending row (no net over the ratio), so the row is removed. Slack, clocks
and electrical stay open on their pending rows. The table compares the
checks that were open or failed in signoff_04.

==========================  ==================================  ==================================
Check                       signoff_04 (route_10)               signoff_05 (route_12)
==========================  ==================================  ==================================
Setup, ss                   -0.300 ns on 4 endpoints            -0.464 ns on 7 endpoints, all in
                                                                link 6's reader
Hold, every corner          -0.074 ns at tt                     met (ss 0.319, tt 0.144, ff
                                                                0.101 ns)
Clock-pin slew, tt          861.9 ps on 363 pins                147.6 ps, met
Port registers, ``clk``     met                                 0.603 ns at ss on 4 of 476
                                                                (link 3's ``pin_word``), met at
                                                                tt and ff
Slew                        482 / 27 / 9 pins at ss / tt / ff   237 / 24 / 3 pins, worst
                                                                2.017 ns at an ECO wire
                                                                buffer's input
Capacitance                 4 pins at ss                        met at every corner
Antennas                    1 net                               none
Routing, DRC, LVS           clean                               clean
==========================  ==================================  ==================================

Design, size, structure, equiv, crossings, grid, bench, placement,
macros, corners, coverage, power, exceptions, constrained, sdc, gatesim,
ir, mutants, rtl, goals, routing, parasitics, DRC and LVS passed. Not
applicable: lock (no lock beside the clone), frozen, rebuilt, levels,
faults, record (17 figures written to ``runs/signoff.csv``). Power
152.2 mW, wire length 8.508 m, cell area 1.032 mm2, static IR drop
0.53%, 52,692 timed endpoints.

5 Project checks
================

Within the same ``make signoff`` on sign-off's parasitics:

- Scan shift simulation: all four chains of the final netlist pass
  (2,694, 2,694, 2,693 and 2,693 flops); the broken netlist fails chain 2.
- Clock check at ss: ``clk`` insertion 5.274 to 6.593 ns (target 3.5 ns)
  and skew 1.319 ns (target 0.6 ns), the port registers within 0.633 ns
  of the mean (plan 0.4 ns, farthest link 3's ``pin_word[22]``); ``pclk``
  3.168 to 3.586 ns, port registers within 0.264 ns. At ff every item
  passes (``clk`` 1.916 to 2.358 ns, skew 0.442 ns).

6 Causes of what stays open
===========================

- Setup: link 6's pedestal and threshold path spreads along the south
  band from the settings under bank 5 to the compactor side (run
  place_04). Holding the settings at their banks met setup after the tree
  but overflowed channel A.
- Port registers: link 3's gated tree reaches all of its 22 leaves 0.56
  to 0.98 ns after the mean at ss (flow's view), so no leaf of that gate
  near the input registers lies within 0.4 ns of the mean (run eco_06).
  Its leaves span 1.9 mm, from the front end at the north edge to the
  writer at bank 3.
- Slew: of the 117 pins over at ss (diodes left out), about 70 lie on
  clock nets above the leaves (two branch nets of link 7's gated tree
  with a diode at each sink, a leg of channel A that drives its pads, the
  ``pclk`` entry net), and most of the rest on signal wires that turn
  round a bank corner, where the halfway buffer leaves a long half once
  it is routed (``net12990`` from below bank 1 to its east side).
