..
   -------------------------------------------------------------------------
   route_13_full_run_clones_two_rounds.rst  Full run with gate clones and two ECO rounds
   -------------------------------------------------------------------------

=======================================================================
Run route_13: full run with gate clones and two ECO rounds, signoff_06
=======================================================================

1 Run
=====

``make signoff`` from a clean clone of commit e00844d: the flow of
route_12 with the tree stage's margin refitted to 0.33 ns, a clock gate
clone for every group of a gate's registers (run cts_11), and the ECO in
two rounds with long-wire buffers at the bank corners (run eco_07). No
file was pulled into the clone while it ran, and no stage was started by
hand. Flow threads 8, sign-off 8 jobs. Started 23:38; the tree stage
ended at 23:57, the route stage at 02:29, the first ECO round at 03:45,
the second at 04:23, the views at 04:28 and the sign-off command at
05:12. Side trials shared the machine for part of the route stage (up to
18 threads in all), which slowed it.

2 Route stage
=============

.. code-block:: text

   route: global route overflow 1
   route: overflow after repair 25
   route: detailed route violations 0
   route: antenna violations after detailed route 221
   route: antenna round 1, 0 violations, 23 antenna violations
   route: antenna round 2, 0 violations, 7 antenna violations
   route: antenna round 3, 0 violations, 0 antenna violations

The first detailed pass left 69,733 violations and the router reached
zero. On the route stage's extraction the ``clk`` sinks lay between
5.186 and 6.162 ns at ss, skew 0.976 ns, with the port registers within
0.391 ns of their mean (route_12: 5.317 to 6.644 ns, 1.327 ns and
0.644 ns).

3 ECO stages
============

.. code-block:: text

   eco: before, setup -0.917 ns with scan_en low, hold 0.063 ns, 417 slew and capacitance violations, 0 antenna violations
   eco: 78 signal nets with a slew miss, 69 of them buffered, 48 at a bank corner
   eco: after, setup -0.735 ns with scan_en low, hold 0.098 ns, 156 slew and capacitance violations, 0 antenna violations
   eco: the round is kept
   eco: before, setup -0.735 ns with scan_en low, hold 0.098 ns, 156 slew and capacitance violations, 0 antenna violations
   eco: 30 signal nets with a slew miss, 26 of them buffered, 19 at a bank corner
   eco: after, setup -0.613 ns with scan_en low, hold 0.102 ns, 113 slew and capacitance violations, 0 antenna violations
   eco: the round is kept

Both rounds left no router violation, no antenna violation and no net
without a wire; the first routed 481 nets again and needed two antenna
rounds, the second 111 nets and one antenna round.

4 Sign-off, signoff_06
======================

Verdict SIGNOFF FAIL, 25 checks passed. Clocks failed only on its
pending row (every item passes), so the row is removed. Slack and
electrical stay open on theirs.

==========================  ==================================  ==================================
Check                       signoff_05 (route_12)               signoff_06 (route_13)
==========================  ==================================  ==================================
Setup, ss                   -0.464 ns on 7 endpoints            -0.613 ns on 9 endpoints, all in
                                                                link 6's reader
Hold, every corner          met (ss 0.319, tt 0.144, ff         met (ss 0.319, tt 0.139, ff
                            0.101 ns)                           0.102 ns)
Port registers, ``clk``     0.603 ns at ss on 4 of 476          0.365 ns at ss, 0.198 ns at tt,
                                                                0.120 ns at ff, met
Clock-pin slew, tt          147.6 ps, met                       145.2 ps, met
Slew                        237 / 24 / 3 pins at ss / tt / ff   112 / 38 / 4 pins, worst
                                                                2.286 ns
Capacitance                 met at every corner                 1 pin at ss, link 6's reader
                                                                ``_635_/Y`` 193.5 fF against
                                                                154.7 fF
Antennas                    none                                none
Routing, DRC, LVS           clean                               clean
==========================  ==================================  ==================================

Design, size, structure, equiv, crossings, grid, bench, antenna,
placement, macros, coverage, parasitics, corners, routing, power,
gatesim, ir, exceptions, constrained, sdc, mutants, rtl, LVS, DRC and
goals passed. Not applicable: lock (no lock beside the clone), frozen,
rebuilt, levels, faults, record (17 figures written to
``runs/signoff.csv``). Power 150.95 mW, wire length 8.466 m, cell area
1.036 mm2, static IR drop 0.54%, 52,777 timed endpoints.

5 Project checks
================

Within the same ``make signoff`` on sign-off's parasitics:

- Scan shift simulation: all four chains of the final netlist pass
  (2,694, 2,694, 2,693 and 2,693 flops, 691 s); the broken netlist fails.
- Clock check at ss: ``clk`` insertion 5.180 to 6.158 ns (target 3.5 ns)
  and skew 0.978 ns (target 0.6 ns), both missed; the port registers
  within 0.383 ns of the mean (plan 0.4 ns), met. ``pclk`` 3.087 to
  3.604 ns, port registers within 0.357 ns. At ff every item passes
  (``clk`` 1.878 to 2.217 ns, skew 0.339 ns). Against route_12 the skew
  fell from 1.319 ns and the port registers from 0.633 ns.
- Four-state reset check: all six outputs known after reset on the
  synthesized and the final netlist; the netlist without a reset on
  ``out_valid`` fails.
- Correlation: R and C within 10% on 38.5% of 19,053 routed nets at ss
  and 37.6% of 16,770 at ff (target 90%), 88 and 92 of the worst 100
  paths within 5%, missed. Slack after the tree with the 0.33 ns margin
  reads -0.735 ns against sign-off's -0.613 ns at ss (0.121 ns
  pessimistic) and 4.109 ns against 4.212 ns at ff (0.102 ns
  pessimistic), both within the bound, where route_12 with 0.25 ns was
  0.006 ns optimistic at ff.

6 Causes of what stays open
===========================

- Setup: the same registers of link 6's reader as in route_12, placed
  towards the compactor, 0.3 to 1.4 mm from the last gate of their input
  cone, with the repeaters between. The ECO's register pull (commit
  2e1db25, run eco_08) met setup on route_12's database after two rounds
  and is not in this run.
- Capacitance: the one pin over is the gate at the start of that long
  wire (``_635_``, a ``nor2b_4``), which the pull takes out.
- Slew: on the ECO stage's own extraction 24 nets carry the slew misses
  at ss (a reading of route_13's final database net by net, by a script
  outside the flow). Two are clock nets, the ``pclk`` tree's net that
  crosses the south bank row (1.18 ns) and the south region's root
  (0.81 ns, 11 of its 15 pins diodes), against seven clock nets in
  route_12, so the gate clones of cts_11 took the gated trees' nets off
  the list. Seven are the long wires of link 6's reader that the pull
  removes (``_635_`` to ``candidate_hits[21]`` at 1.87 ns among them).
  The rest are signal wires behind ``buf_12`` and ``buf_16`` drivers,
  most of them ECO buffers at bank corners whose wire runs through the
  90 um channels between the banks, where the clock hub and spine also
  run (worst 2.29 ns, ``eco_wire_net_1618399``), and three weak
  ``a222oi_1`` outputs in the compactor at 0.75 to 0.78 ns.
