..
   -------------------------------------------------------------------------
   eco_15_round_global_route.rst  Route_16's first ECO round, dropped, and
   trials of the round's global route
   -------------------------------------------------------------------------

=====================================================================
Run eco_15: route_16's first ECO round and its global route
=====================================================================

1 Aim
=====

Run route_16 (commit c11d85f, flow version 1.2) reached its first ECO
round (stage ``eco1``) with the best route stage so far: 0 router
violations, 2 nets over the antenna ratio and, on the stage's own
extraction, setup -0.116 ns with ``scan_en`` low, hold -0.146 ns and 422
slew and capacitance violations. The round was dropped. This record
finds why, and tries the round's global route on the round's own
database.

2 The dropped round
===================

The stage's log (``eco1.log`` of route_16 at flow 1.2, 12 threads, 97
minutes):

.. code-block:: text

   eco: after repair on the estimate, antennas not counted, setup 0.024 ns with scan_en low, hold 0.101 ns, 39 slew and capacitance violations, 0 antenna violations
   eco: 388 cells added, resized or moved
   eco: 337 nets routed again from their guides, 727 nets changed
   eco: detailed route violations 0, antenna violations 32
   eco: antenna round 1, 5 violations, 5 antenna violations
   eco: antenna round 2, 5 violations, 3 antenna violations
   eco: antenna round 3, 5 violations, 0 antenna violations
   eco: after, setup -0.558 ns with scan_en low, hold 0.093 ns, 176 slew and capacitance violations, 0 antenna violations
   eco: the round left 5 router violations; the database and extraction of route are kept

Two faults, read from the round's saved database (``eco1_round.odb``)
and its extraction:

- The worst setup path (-0.558 ns, ``u_hit_compactor/rank_valid[14]`` to
  ``u_queue.store[1][41]``) loses 2.6 ns in a long-wire buffer that the
  round added, ``u_hit_compactor/wire18425``: its output net ``net18420``
  has 91 um between its pins and 349 fF of extracted capacitance (1.66 ns
  of slew). Its guides run 1.8 mm, north to y = 1186 um and out to the
  die's east edge. The same driver's net before the buffer had 38 fF. The
  round's global-route report holds 109 cells over capacity, in two
  places: the compactor at about (2500-2650, 780-1000) um and the east
  edge of bank 2 at about (2245-2310, 1430-1930) um.
- The five violations left by the antenna rounds are met1 and met2 shorts
  between eight signal nets inside 2 um at bank 2's south-east corner
  (2245-2247, 1477-1481 um); ten of the round's 97 long-wire buffers
  stand in the 50 um square beside it. The first antenna round's route brought
  them (0 before it), and 25 passes of each of three routes left them.

The second round (stage ``eco``) started on the same database repeated
the first line for line and was stopped; its result was known.

3 Trials of the round's global route
====================================

On ``eco1_round.odb``, with the fill taken out, the 518 signal nets on
cells that the round added lost their wires, and the block was routed
globally as the round routes it, under four settings (4 threads, about
two minutes each). A net counts as detoured when its guides, less one
global-route cell each, run over twice its pin span plus 100 um.

================================  ================  ===============  ===========
Layer adjustments, iterations     Detoured nets     Guide beyond     Cells over
                                  (of 518)          the spans        capacity
================================  ================  ===============  ===========
0.30/0.20/0.10/0, 40 (the round)  58                56.0 mm          43
0/0/0/0, 40                       39                32.6 mm          36
0.30/0.20/0.10/0, 5               21                16.1 mm          169
0/0/0/0, 5                        10                6.6 mm           142
================================  ================  ===============  ===========

Every other net keeps its wire in the round, so the adjustments, which
hold tracks back for the pin access of nets not yet routed, only take
room from the round's nets; the congestion iterations trade a cell over
capacity for a detour, and the detailed router can settle the first but
not the second. Of the 58 detoured nets under the round's settings, 20
are in the compactor with spans of 70 to 140 um (``net18420`` among them,
1.4 mm of guide), and most of the rest run north and south beside bank 2's
east edge.

4 Decision
==========

Flow version 1.3 (commit 6d83302) routes the rounds globally with no
capacity held back and 5 congestion iterations, prints the count of
detoured changed nets, and sends the nets that the router's remaining
violation markers name back to the router, from their guides, up to
twice. The corner cluster of long-wire buffers is left as it is until a
round shows whether the retry settles it. Route_16 goes on from its
``eco1`` stage at version 1.3; its route stage and those before it keep
their stamps, since version 1.3 does not change their inputs. Run eco_16
gives what that round showed, and the spread of the corner buffers that
followed (version 1.4).
