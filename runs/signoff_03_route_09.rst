..
   -------------------------------------------------------------------------
   signoff_03_route_09.rst  Full sign-off of run route_09
   -------------------------------------------------------------------------

=====================================
Run signoff_03: sign-off of route_09
=====================================

1 Run
=====

The sign-off command on the final database of run route_09, within
``make signoff`` (8 jobs, ``--record``), 02:57 to 03:45. Verdict: SIGNOFF
FAIL, 20 checks passed; failed routing, antenna, DRC, LVS and parasitics;
open slack, clocks and electrical.

2 Checks that failed or stayed open
===================================

=============  =============================================================
Check          Result
=============  =============================================================
routing        ``clock_spine_0`` open (``clock_spine_buffer_1/A`` does not
               reach ``clock_pad_180/A``), and 4 met3 pieces of it under
               the minimum area
parasitics     ``clock_spine_0`` with partial parasitics at every corner
LVS            ``clock_spine_0`` in 3 pieces
DRC            4 markers of m3.6 (minimum met3 area), on the same pieces
antenna        none over the ratio; failed only on its stale pending row
slack          setup -0.626 ns at ss on 4 endpoints (link 6 pedestal
               stage); hold -0.168 ns at ss, -0.244 ns at tt on 18
               endpoints and -0.103 ns at ff, from ``paddr[2]`` to the APB
               request register, in both modes
clocks         clock-pin slew 1675.2 ps at tt on 373 of 10,776 pins; ``clk``
               port registers 0.747 ns from the mean at ss on 96 of 476
electrical     slew over on 224, 56 and 27 pins at ss, tt and ff (worst
               2.397 ns, ``pclk`` leaf); capacitance on the ``pclk`` port,
               354.4 fF against 353.4 fF
=============  =============================================================

A sign-off ``--only routing`` run (3 jobs) on route_09's route-stage
database passes, and one on its ECO-stage database finds the same open,
so the ECO round made it.

3 Passed
========

design, size, structure, crossings, equiv, placement, bench, coverage,
grid, macros, power, corners, gatesim, ir, exceptions, constrained, sdc,
mutants, rtl and goals. Not applicable: lock (no lock beside the clone),
frozen, rebuilt, levels, faults, record (17 figures written to
``runs/signoff.csv``).

4 Figures
=========

Power 147.9 mW, wire length 8.449 m, cell area 1.021 mm2, 52,708 timed
endpoints, as written to ``runs/signoff.csv`` by this run.
