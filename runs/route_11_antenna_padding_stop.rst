..
   -------------------------------------------------------------------------
   route_11_antenna_padding_stop.rst  Full run on the split-leaf tree, stopped
   -------------------------------------------------------------------------

=========================================================================
Run route_11: full run on the split-leaf tree, stopped in the route stage
=========================================================================

1 Run
=====

``make signoff`` from a clean clone of commit bad149a, the first full run
of the tree of commit 54f7d15 (long clock leaves split, clock wires
estimated on met3 and met4, SRAM pins balanced on their own net, ``pclk``
entry buffer). The clone pulled commit 1f93722 (ECO stage only) while the
route stage ran. Flow threads 8.

2 Results up to the stop
========================

- Tree stage: 131 clock gates with 18 clones, 56 leaves wider than 300 um
  split with 130 buffers, 137 pads on the branches and 6,754 on the
  leaves, 75 on ``pclk``. On placement estimates ``clk`` insertion 5.533 to
  6.039 ns at ss with 0.506 ns of skew and the port registers within
  0.328 ns of their mean; ``pclk`` 2.996 to 3.155 ns.
- The same tree on the route stage's global routes (``route_global.odb``,
  judged outside ``make`` with the global-route estimate): ``clk``
  insertion 5.698 to 7.079 ns and skew 1.381 ns at ss, port registers
  within 0.663 ns; ``pclk`` 3.361 to 3.780 ns, port registers within
  0.298 ns; 106 register clock pins at 0.22 ns of slew or more at ss on
  13 leaves (route_10's tree: 428 pins on 47 leaves on its extraction),
  worst 0.335 ns; setup -1.502 ns with ``scan_en`` low, hold -0.018 ns.
- Global route overflow 5, 30 after the repairs (limit 40). The detailed
  router reached zero violations in 13 passes (70,665 in the first), in
  about 45 minutes, and left 223 nets over the antenna ratio.

3 Stop
======

The first antenna round after the detailed route inserted 439 diodes,
and the placement check that follows stopped the stage: a diode stood
inside the placement padding of the tie cell ``link[2].u_bank/u_sram_555``
(DPL-0011, DPL-0033). The antenna repair legalizes its diodes itself and
does not keep the padding that the stage gives the tie cells. route_10
passed the same step by chance.

Commit 82e7ffd legalizes the cells that a repair adds again, with every
other cell held, in both antenna steps of the route stage and in the ECO
stage's antenna rounds. A full run from the start of the route stage
takes about three hours to the ECO stage and six to the end of
``make signoff``, so no new full run was started then; the
continuation below is a trial, not a sign-off run.

4 Trials beside the run
=======================

- Tree builder with ``-repair_clock_nets`` added (run by hand on a copy of
  route_11's placed database, 3 threads): the same pads, 6,754 on the
  leaves, and the same arrivals to the picosecond as route_11's tree
  stage; the option changed nothing on this tree, so it was not kept.
- The rest of the route stage of commit 82e7ffd was run by hand on a copy
  of route_11's ``route_global.odb``, 8 threads, to see the fix and the
  tree on a detailed route. The antenna repair on the global routes
  inserted 5,120 diodes (route_11: 5,166) and the new legalization moved
  none of them, but the detailed router started from 116,321 violations
  (route_11: 70,665) and stood at 4,151 after 11 passes, falling by about
  a tenth a pass, where route_11 had reached zero after 13. It was
  stopped there, with no result. A route stage resumed from its saved
  global routes does not repeat the one that ran through; why was not
  traced.
