..
   -------------------------------------------------------------------------
   eco_07_bank_corners_two_rounds.rst  Corner buffers and a second ECO round
   -------------------------------------------------------------------------

=======================================================
Run eco_07: buffers at bank corners, a second ECO round
=======================================================

1 Cause
=======

In eco_06 a second ECO round on route_12's ECO database reached setup
-0.247 ns and 189 slew and capacitance violations, but one net, whose
halfway buffer stood in the channel beside bank 1 while its driver sat
below the bank, was left shorted against the bank in 77 places. Most of
the signal nets that still missed slew in signoff_05 turn round a bank
corner as well.

2 Change
========

A net whose straight line from driver to the centre of its loads crosses
a bank's keep-out gets its buffer at the corner of that keep-out that
makes the way round shortest; the others keep the halfway point. The ECO
script takes its input and output stage by name, and the ECO runs as two
stages, ``eco1`` on the route stage's database and ``eco`` on
``eco1``'s, each with its own keep rule. Both rounds ran by hand on
copies of route_12's route-stage database and extraction, 5 threads.

3 Result
========

The figures on each round's own extraction are given in the following
table, against route_12's single round.

==========================================  ===============  ===============  ===============
Figure                                      route_12 round   eco1 (corners)   eco (second
                                                                              round)
==========================================  ===============  ===============  ===============
Signal nets with a slew miss, buffered      67, 62           67, 62 (47 at    30, 28 (19 at
                                                             a corner)        a corner)
Setup with ``scan_en`` low, extracted       -0.464 ns        -0.457 ns        -0.292 ns
Hold, fast corner                           0.101 ns         0.101 ns         0.100 ns
Slew and capacitance violations (flow)      237              248              190
Router violations, antenna nets             0, 0             0, 0             0, 0
Round kept                                  yes              yes              yes
==========================================  ===============  ===============  ===============

.. code-block:: text

   eco: before, setup -0.457 ns with scan_en low, hold 0.101 ns, 248 slew and capacitance violations, 0 antenna violations
   eco: after, setup -0.292 ns with scan_en low, hold 0.100 ns, 190 slew and capacitance violations, 0 antenna violations
   eco: the round is kept

The corner buffers alone gave no gain in the first round (248 against
237 violations), but the second round, which failed on one net in eco_06,
now routed without a violation: its detailed route reached zero after
the passes that had stalled at 47 to 57 before. One net kept breaking the
antenna rule through three of the four antenna rounds and was clear after
the fourth. The first round took 61 minutes at 5 threads and the second 74, with
four antenna rounds of about 8 minutes each.

4 Decision
==========

Taken: both changes are committed, so ``make signoff`` now runs the two
ECO stages. Sign-off itself has not judged the result; the figures above
are the flow's own on its extraction, which read setup equal to
sign-off's in route_12 (-0.464 ns both). The slew count of the flow is
not sign-off's pin count.

