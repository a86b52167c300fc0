..
   -------------------------------------------------------------------------
   route_16_setup_met.rst  Full run of flow 1.2 to 1.4 and sign-off run
   signoff_08: setup met
   -------------------------------------------------------------------------

=====================================================================
Run route_16 and signoff_08: setup met at sign-off
=====================================================================

1 Run
=====

``make signoff FLOW_THREADS=12 JOBS=12`` in a clean clone of commit
c11d85f (flow version 1.2, the RTL of review row T4), started on
2026-12-28 at 21:06. The run was stopped three times and resumed each
time in the same clone with the same command; each stage whose inputs'
content was unchanged kept its stamp, and nothing else was brought in:

- once by a stop of the machine in the second ECO round (``eco``), and
  resumed from that stage;
- once by hand in the ``eco`` stage, which repeated the dropped first
  round line for line (run eco_15); the clone was then pulled to commit
  6d83302 (flow 1.3), which changes only ``flow/eco.tcl``, so every stage
  up to ``route`` kept its stamp and ``eco1`` started again;
- once by hand in ``eco1`` at flow 1.3 (run eco_16); the clone was pulled
  to commit 7c70101 (flow 1.4), again changing only ``flow/eco.tcl``.

From there ``make`` ran ``eco1``, ``eco``, ``finish``, ``views``, the
sign-off run and the project's own checks, and ended at 06:35 on
2026-12-29. The figures below belong to commit 7c70101, whose flow inputs
up to the route stage are those of c11d85f.

2 Flow figures
==============

.. code-block:: text

   place: tns max -0.071, worst slack min 0.046; 49 of 59 registers below 0.25 ns pulled
   cts: clk slow insertion 5.383 to 5.872 ns, skew 0.489 ns; setup after the tree 0.020 ns with the 0.33 ns margin
   route: global route overflow 0 at every step; detailed route violations 0; 2 nets left over the antenna ratio
   eco: before, setup -0.116 ns with scan_en low, hold -0.146 ns, 422 slew and capacitance violations, 2 antenna violations
   eco: 5 of 736 changed nets with guides over twice their pin span and 100 um, 2065 um beyond their spans
   eco: detailed route violations 0, antenna violations 18   (15 passes)
   eco: after, setup 0.000 ns with scan_en low, hold 0.092 ns, 93 slew and capacitance violations, 0 antenna violations
   eco: the round is kept
   eco: after, setup 0.008 ns with scan_en low, hold 0.101 ns, 40 slew and capacitance violations, 0 antenna violations
   eco: the round is kept
   finish: antenna violations 0, nets without wires 0

The route stage is the first with no global-route overflow at any step
(route_14: 1, 3, 23 and 25). The first round's detailed route reached
zero in 15 passes, against 21 at flow 1.2 and 5 left after 25 at flow
1.3.

3 Sign-off (signoff_08)
=======================

``SIGNOFF FAIL``, 26 checks passed: ``slack`` failed only on its pending
row, which no longer matched a failure (``nothing fails under the pending
row manatee_evb:slack:*: remove the row``), and ``electrical`` stayed open
on its row. Every timing item of ``slack`` passed.

=======================================  ==============  ==============
Figure                                   signoff_07      signoff_08
=======================================  ==============  ==============
Setup at ss_100C_1v60                    -0.159 ns       0.008 ns
Setup at tt, ff                          met             3.097, 4.371 ns
Hold at ss, tt, ff (func)                0.315, 0.137,   0.371, 0.157,
                                         0.101 ns        0.101 ns
Hold at ss, tt, ff (shift)               met             0.371, 0.157,
                                                         0.101 ns
Slew over 0.75 ns at ss, tt, ff          98, 11, 1       40, 13, 0
Worst slew                               1.760 ns        1.191 ns
Capacitance                              met             met
Power on the workload                    151.02 mW       149.59 mW
Wire length                              --              8.43 m
Routing, DRC, LVS, antennas              pass            pass
=======================================  ==============  ==============

The worst setup endpoint is ``link[6].u_reader/hit_valid[0]`` from its
``data_q[28]`` (0.008 ns), then link 0's ``hit_valid[2]`` (0.028 ns).
Of the 40 pins over the slew limit at ss, 37 are on clock nets: the
clock pads and link clock gates behind the north gates (worst
``link[6].u_clock_gate.u_cell/CLK``, 1.191 ns, and link 7's, 1.187 ns),
a north gate buffer, the ``pclk`` entry and a channel root, each with its
antenna diode; 3 are on signal nets (one long-wire buffer's input and two
compactor gate outputs).

A confirming run of ``signoff run --only slack,electrical`` on the same
database with the slack row taken out of ``signoff/pending`` is recorded
in section 5.

4 The project's own checks (same run)
=====================================

- Scan shift simulation on ``final.v``: 4 of 4 chains pass (2,694, 2,694,
  2,693 and 2,693 flops); the broken netlist fails chain 2, as it must.
- Four-state reset check on the synthesized and the final netlist: all
  6 outputs known; the netlist without reset fails, as it must.
- Clock check: at ss, ``clk`` insertion 5.023 to 6.015 ns (against 3.5)
  and skew 0.991 ns (against 0.6) fail; port registers within 0.355 ns of
  the mean (against 0.4) pass, and ``pclk`` passes. At ff everything
  passes (insertion at most 2.192 ns, skew 0.346 ns). The tight limit
  fails, as it must.
- Correlation: R and C within 10% on 39.4% of 19,245 routed nets at ss
  and 39.0% of 16,899 at ff (against 90%); 83 and 99 of the worst 100
  setup paths within 5% (largest error 7.6% and 8.1%). Slack after the
  tree with the 0.33 ns margin is 0.020 ns against sign-off's 0.008 ns at
  ss, 0.012 ns optimistic, which the bound (never optimistic) fails by
  12 ps; at ff 0.142 ns pessimistic, which passes. The doctored
  extraction fails, as it must.

5 Confirming run
================

``signoff run signoff/manatee_evb.toml --only slack,electrical -j 12``
in the same clone at commit be2660a, whose ``signoff/pending`` no longer
holds the slack row, on the same final database:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 227 s
   figures: period_ns=12.475 setup_slack_ns=0.007727 hold_slack_ns=0.10053
   SIGNOFF PARTIAL manatee_evb (not signed off): 1 passed; open: electrical; not run: ...

So a full sign-off run of this database would now read ``SIGNOFF OPEN``
on ``electrical`` alone, the rest as in section 3; that full run has not
been made. Setup stands 8 ps above zero at ss, so the next layout change
can take it below: the project reads it as met with no margin.

6 Decision
==========

Setup, the target missed since route_03, is met at sign-off. The
electrical miss is now mostly the clock tree's: link clock gates and
clock pads behind the north gates, the ``pclk`` entry and a channel
root, the same long clock nets that keep insertion over 3.5 ns. The
correlation check's tree bound misses by 12 ps at ss (the tree stage's
0.020 ns against sign-off's 0.008 ns), so the tree margin needs a refit
of at least 0.012 ns before the next run.
