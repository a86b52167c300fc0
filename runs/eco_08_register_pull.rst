..
   -------------------------------------------------------------------------
   eco_08_register_pull.rst  Setup registers pulled to their input cones
   -------------------------------------------------------------------------

=======================================================
Run eco_08: setup registers pulled to their input cones
=======================================================

1 Cause
=======

Every setup miss of signoff_05 (-0.464 ns on 7 endpoints) ends on a
register of link 6's reader, ``candidate_hits`` (the hit result) or
``hit_valid``. On route_12's second-round database (run eco_07) the
project's path script read the same endpoints: the pedestal select and
the threshold take about 9 ns from ``capture_half_q``, and then up to
four repeaters carry the last gate's output 0.3 to 1.4 mm east towards
the compactor, where the placer had put the register between its input
cone and its loads. The leaf that clocks the register there reached it
0.69 ns before the leaf of the launching register. The same registers
had 4.9 to 9.2 ns to spare on their outputs, into the compactor.

2 Change
========

The ECO round (``eco.tcl``, register pull) moves each register at a
setup miss with at least 2 ns to spare on its output and at least 100 um
from the last gate of its input cone onto that gate, takes out the
buffers that carried the gate's output to it, each driving only the
next, with their antenna diodes, and puts its clock pin on the nearest
leaf of the same clock gate (or of the port). The nets whose driver
moved are made again under new names, so that the round estimates them
instead of reading their old extraction. Legalization places the
register beside the gate, and the electrical repair buffers its output
wire, which is now the long one.

The antenna repair names a new diode ANTENNA_n from the first free
number and then counts on without a check. The first start of the trial
took 64 diodes out, and the repair then met a name in use and crashed
(signal 11 in ``RepairAntennas::setDiodeLoc``, with the diode it could
not make); the round now gives the highest-numbered diodes the numbers
of those taken out, and the second start ran through.

Both rounds ran by hand, as ``make`` runs the stages ``eco1`` and
``eco``, on a copy of route_12's route-stage database and extraction,
6 threads, with the working tree of the commit that adds the change.

3 Result
========

The first round pulled 11 registers, all the failing endpoints on
route_12's route-stage extraction: eight of link 6's ``candidate_hits``
and ``hit_valid`` by 355 to 1,394 um, one of link 5's by 891 um, with 1
to 7 buffers each taken out, and every clock pin on a leaf within 70 um
of the gate. The figures are the round's own, on its own extraction.

==========================================  ===============  ===============  ===============  ===============
Figure                                      eco_07 round 1   eco_08 round 1   eco_07 round 2   eco_08 round 2
==========================================  ===============  ===============  ===============  ===============
Setup with ``scan_en`` low, before          -1.083 ns        -1.083 ns        -0.457 ns        -0.017 ns
Registers pulled                            n/a              11               n/a              1
Setup after the pull, estimate              n/a              0.046 ns         n/a              0.004 ns
Setup after the round, extracted            -0.457 ns        -0.017 ns        -0.292 ns        0.017 ns
Hold, fast corner, extracted                0.101 ns         0.077 ns         0.100 ns         0.098 ns
Slew and capacitance violations (flow)      248              247              190              195
Router violations, antenna nets             0, 0             0, 0             0, 0             0, 0
Round kept                                  yes              yes              yes              yes
==========================================  ===============  ===============  ===============  ===============

Both first rounds began from the same database and extraction, which
route_12's single round took to -0.464 ns. The first round took 95 minutes at 6 threads, four antenna rounds
included (33, 5, 1 and 2 nets), and the second 64 minutes; its one pull
was link 6's ``candidate_hits[0]`` (-0.017 ns), moved 1,139 um. The
``clk`` sinks stayed within 5.294 to 6.626 ns at ss on the flow's
extraction after the second round (5.283 to 6.603 ns after eco_07's), so
the pulled registers' new leaves did not change the tree's spread.

.. code-block:: text

   eco: before, setup -1.083 ns with scan_en low, hold -0.060 ns, 470 slew and capacitance violations, 1 antenna violations
   eco: after, setup -0.017 ns with scan_en low, hold 0.077 ns, 247 slew and capacitance violations, 0 antenna violations
   eco: the round is kept
   eco: before, setup -0.017 ns with scan_en low, hold 0.077 ns, 247 slew and capacitance violations, 0 antenna violations
   eco: after, setup 0.017 ns with scan_en low, hold 0.098 ns, 195 slew and capacitance violations, 0 antenna violations
   eco: the round is kept

4 Decision
==========

Taken: the pull is committed in the ECO script, so both rounds of
``make signoff`` run it. After two rounds setup is met on the flow's
extraction (0.017 ns), where it had read equal to sign-off's in route_12;
sign-off itself has not judged the result, and no full run has used the
pull yet. Slew and capacitance are no better than without it (195
against 190 on the flow's count), and remain open.
