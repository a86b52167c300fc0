..
   -------------------------------------------------------------------------
   route_08_read_exception.rst  Full pass with the read exception
   -------------------------------------------------------------------------

===============================================
Run route_08: full pass with the read exception
===============================================

1 Run
=====

``make signoff`` from a clean clone of commit e98e29c, 8 threads, the
first layout with the read exception of commit a02b359. The clone pulled
commits 4c02716 and 878cf78 (the ECO stage of run eco_01) before its ECO
stage started, and make redid only the stages whose inputs had changed.
Two side runs shared the machine (eco_02 at 3 threads and cts_06 at 4),
and the route stage took 2 h 19 min against 1 h 36 min in route_07.

2 Clock tree and route
======================

Placement and the clock tree gave the same figures as in route_07, since
the netlist, the scripts before the route stage and the thread count were
the same and the exception does not touch the paths that were worst
there. The stages give the figures in the following table, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, each on its stage's
parasitics.

==================  ==========  ===========  ==========  =============================
Stage               WNS         TNS          Hold        Clock at ss
==================  ==========  ===========  ==========  =============================
Placement           -1.402 ns   -13.692 ns   +0.046 ns   --
Clock tree          -0.354 ns   -0.673 ns    +0.087 ns   5.524-6.103 ns, skew 0.579 ns
Global route        -7.181 ns   -92.755 ns   -0.271 ns   5.490-6.669 ns, skew 1.179 ns
After repair        -1.227 ns   -21.575 ns   -0.020 ns   5.490-6.639 ns, skew 1.148 ns
Extracted           -0.722 ns   -4.698 ns    -0.062 ns   4.951-6.161 ns, skew 1.210 ns
==================  ==========  ===========  ==========  =============================

Global routing left 2 overflow, 5 after electrical repair and 13 after
timing repair. Antenna repair on the global routes inserted 5,692 diodes
in five iterations. The detailed router reached zero violations and left
206 nets over the antenna ratio, which three rounds took to 38, 8 and 2,
each with zero violations. Extracted, 3,102 pins miss slew or
capacitance, ``pclk`` reads 0.826 ns of skew with its port registers up
to 0.466 ns from the mean, and ``clk``'s port registers are within
0.437 ns of the mean.

With the exception, setup on the extracted route-stage database improved
from -2.159 ns (route_07) to -0.722 ns. Hold at ff is -0.062 ns, where
route_07 read +0.039 ns.

3 ECO round
===========

The ECO stage of commit 878cf78 (run eco_01) routed the block globally
(13 overflow) and repaired on that estimate, leaving out 7 reset nets
whose global route misses a pin. Before and after the repair it read as
given in the following table.

=================================  ==========  =========  ==================
Parasitics                         Setup       Hold       Slew and cap pins
=================================  ==========  =========  ==================
Extraction (route stage)           -0.722 ns   -0.062 ns  3,102
Global-route estimate              -1.300 ns   -0.032 ns  3,048
After the round, on the estimate   -0.936 ns   +0.100 ns  192
=================================  ==========  =========  ==================

The round found 1,271 slew, 19 capacitance and 58 setup violations,
resized 620 cells and inserted 1,023 buffers and 33 hold buffers (2,100
cells added, resized or moved), and antenna repair on the incremental
global route inserted 679 diodes. The full detailed route from the
guides then converged slowly: 75,685, 40,945, 38,022, 6,998, 2,575,
1,720, 1,327, 1,164, 1,062 and 896 violations in its first ten passes,
mostly shorts on met1 and met2, with the later passes taking 5 to 15
minutes each. Route_07's full route had reached 195 by its seventh pass
and zero by its fourteenth. The stage was stopped during its eleventh
pass, about 65 minutes into the route, when a kill command meant for the side
run eco_02 matched its process as well. The run ends there: no ECO
database, final database, views or full sign-off run.

Run eco_02 repeated the same round on route_07's database at 3 threads
and converged as slowly (78,790 violations after the first pass, 1,185
after the ninth); it was stopped then.

4 Sign-off on the route-stage database
======================================

``signoff run --only slack,electrical,clocks,corners,parasitics,antenna
-D stage=route`` judged the route stage's database with the constraints
of commit e98e29c, 4 threads, in 513 s. It gave SIGNOFF PARTIAL with
parasitics and corners passing and the items in the following table
open.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        Setup -0.681 ns at ss on 12 of 22,103 endpoints (-3.016 ns in
             all), worst ``link[6].u_reader/data_q[19]`` to
             ``candidate_hits[20]``. Hold -0.071 ns at tt and -0.062 ns at
             ff on 4 endpoints each, all scan inputs (``SCD``), and
             -0.002 ns at ss on 1; the shift mode gives the same hold
electrical   Slew over 0.75 ns on 3,085 pins at ss (worst 3.844 ns at
             ``link[6].u_reader/_644_/B``), 614 at tt and 112 at ff;
             capacitance over on 17 pins at ss and on the ``dout1[0]`` pin
             of bank 3 at tt and ff
clocks       Clock-pin slew 879.8 ps at tt on 342 of 10,776 pins (worst
             ``link[6].u_writer/write_address[6]``); port-register skew
             passes at every corner
antenna      2 nets over the ratio, worst 773.8 against 400 on met1
===========  ===============================================================

Against sign-off's timing of route_07's route-stage database (-1.139 ns
with the exception, an ``--only`` run), setup gained 0.458 ns and kept
the same worst stage, the pedestal stage of link 6. Its worst path
leaves ``data_q[19]`` at 6.627 ns and passes a ``mux2i_4`` and a
``mux4_4`` (2.9 ns with the 323 fF fan-out buffer before them), an
``or2``, a ripple of seven ``maj3_4`` cells (4.8 ns) and a ``nor2b_4``
driving 148 fF, then five wire buffers (1.7 ns) to ``candidate_hits[20]``,
arriving at 17.940 ns. The ripple is the carry chain of the pedestal
subtraction and the threshold compare, and the register sits about
1.7 ns of wire away from it.

5 Findings
==========

- The read exception takes the route-stage setup from -2.159 to
  -0.722 ns.
- The ECO round on global-route estimates repairs what the extraction
  sees (on the estimate 3,048 misses fall to 192), but the full detailed
  route after it converges far more slowly than route_07's did. Whether
  the cause is the 2,100 changed cells and 679 new diodes in dense areas,
  or the new global-route guides, was not traced.
- Slew is lost in the route stage because it repairs electrical limits
  on placement estimates (15 violations found, where the global-route
  estimate of the routed layout finds over 3,000). Run cts_06 repairs
  them again on the global routes in the route stage.
