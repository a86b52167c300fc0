..
   -------------------------------------------------------------------------
   eco_06_second_round.rst  Second ECO round and port registers on route_12
   -------------------------------------------------------------------------

==========================================================
Run eco_06: second ECO round and port registers, route_12
==========================================================

1 Cause
=======

route_12's ECO round took setup from -1.083 to -0.464 ns and the slew
and capacitance count from 470 to 237 on the extraction, but its halfway
buffers were placed on Steiner estimates, and 31 signal nets still missed
slew once they were routed. Sign-off also found four port registers of
link 3 0.603 ns from the mean arrival at ss, against 0.5 ns.

2 Second round
==============

The ECO script was given its input and output stage by name, so that a
second round repairs the first round's database on its extraction. That
round ran by hand on copies of route_12's ECO database and SPEF (4
threads):

.. code-block:: text

   eco: before, setup -0.464 ns with scan_en low, hold 0.101 ns, 237 slew and capacitance violations, 0 antenna violations
   eco: 31 signal nets with a slew miss, 27 of them buffered halfway
   eco: after, setup -0.247 ns with scan_en low, hold 0.100 ns, 189 slew and capacitance violations, 0 antenna violations
   eco: the round left 77 router violations; the database and extraction of eco are kept

All 77 violations were shorts of one net, ``net12990``, against bank 1's
obstructions on met1 to met3. The round's halfway buffer for that net
stood at (1,486, 1,585) um, in the channel east of bank 1, with its driver
at (1,286, 1,463) um below the bank, and the detailed router stayed at 47
to 57 violations over its 25 passes instead of taking the wire round the
bank's corner. The round was therefore dropped, and the two-round stage
was not committed. A halfway point chosen on the path round the bank,
or a guide kept off the bank, is the next step; neither has been tried.

3 Port registers
================

A move of each port register beyond 0.4 ns of the mean onto the leaf of
the same clock gate whose sinks arrive nearest the mean was written and
run on route_12's route-stage database. It moved nothing, because every
one of the 22 leaves under link 3's gate arrives 0.56 to 0.98 ns after
the mean of all ``clk`` sinks at ss (flow's view), and those within
250 um of the late registers 0.62 to 0.90 ns after it. The gate's tree spans 1.9 mm,
from the front end at the north edge to the writer beside bank 3, so its
port registers can only be brought in by the tree stage (a gate clone
for the front end's input registers, for example). The move was not
committed.
