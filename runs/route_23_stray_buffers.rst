..
   -------------------------------------------------------------------------
   route_23_stray_buffers.rst  Buffers pulled back at the global-route stage
   -------------------------------------------------------------------------

===========================================================================
Run route_23: buffers of the global-route repairs pulled back to their nets
===========================================================================

1 Purpose
=========

The worst setup path on route_20's global routes (-1.315 ns with
``scan_en`` low, run record route_21, section 5) runs through
``link[3].u_reader/wire20357``, a ``buf_16`` that the repair on the
global routes put at (15.6, 748.0) um, the lower-left corner of bank 3,
while its driver stands at (674.4, 1207.7) um and its two loads at
(1666.1, 1202.2) and (2049.8, 1202.2) um: 1,113 um outside the box of
the cells on its nets, about 2.2 mm of wire out and back.

2 Finding
=========

A one-thread OpenROAD session listed, for every buffer of a database,
how far it lies outside the box of the cells on its input and output
nets (the sum of the distances along x and y). Buffers more than 50 um
outside:

.. code-block:: text

   database (route_20)    buffers   more than 50 um out   more than 200 um
   place.odb               21,791                   129
   cts.odb                 29,963                   131                  6
   route_global.odb        31,224                   757                330

Of the 757 on the global-route database, 633 were not among the tree
stage's 131, and their distances add up to 153 mm; 679 of the 757 are
the resizer's ``wire`` buffers, 50 ``gain`` and 17 ``load_slew``. The
first repair of the stage, on placement estimates, leaves none (route_23
log below), so they come from the repairs on the global routes.

3 Change and run
================

Commit 51da918 moves each buffer that the global-route stage added and
that lies more than 50 um outside its box to the box's centre, unless
the centre is over an SRAM, in three passes, before each legalization
and incremental route of the stage. Run route_23 is a clean clone of
51da918 with route_20's stages tech to cts (copied as for route_22,
stamps written for 51da918's inputs) and ``FLOW_THREADS=14 make grt``,
started on 2026-12-31 at 17:19, beside route_22 (commit f959a24, the
same stages without the move) for comparison on the global routes.

4 Result
========

The stage moved 102 buffers after the repair on the global routes and 5
after the timing repair, and left 442 and then 437 where the centre of
the box lies over an SRAM: most stray buffers carry nets whose cells
stand on both sides of a bank. Overflow after the repairs is 24 (23 in
route_22). On the two ``grt.odb`` databases, timed by the same
one-thread session with ``scan_en`` held low:

.. code-block:: text

   run        buffers > 50 um out   setup wns   setup tns   stage report (scan_en free)
   route_22                   699   -1.027 ns   -5.038 ns   -1.533 ns, tns -47.575 ns, hold 0.073 ns
   route_23                   601   -0.956 ns   -4.158 ns   -1.412 ns, tns -37.650 ns, hold 0.067 ns

The worst path of route_23 is ``link[0].u_reader/hit_valid[1]``
(-0.956 ns), then a counter gate of the configuration registers
(-0.632 ns) and two clock gate clones (-0.515 and -0.338 ns); route_22's
worst path, the twelve-buffer chain into ``link[4].u_reader/data_q[21]``,
is not among the first twelve endpoints. Setup improves by 0.071 ns and
tns by 0.88 ns, but the move reaches only a sixth of the stray buffers.

5 Trial route_23b: the nearest point of the box
===============================================

An OpenROAD session on two threads read route_22's
``grt.odb`` and applied once the rule of commit 51da918 widened in two
ways: every repair buffer of the resizer (named ``wire``, ``gain``,
``load_slew`` and so on) on a signal net, from any stage, and, where the
box centre is over an SRAM, the point of the box nearest to the buffer.
It then legalized, closed an incremental global route, which wrote no
congestion report (the stage reads that as no overflow; the total was
not counted otherwise), and timed the result with ``scan_en`` held low:

.. code-block:: text

   trial: 18565 repair buffers
   trial: moved 443 times, 245 skipped
   worst slack min 0.072
   worst slack max -0.598
   tns max -2.178

Setup went from -1.027 to -0.598 ns and tns from -5.038 to -2.178 ns on
the same global routes. The worst endpoints are now a read data bit of
the configuration registers (-0.598 ns), the read control's base bunch
(-0.225 ns) and a counter gate (-0.214 ns); no reader path is among the
first six. The trial did not repair timing again after the move, as the
stage does. The flow takes this rule as its own (``pull_stray_buffers`` in
``flow/global_route.tcl``, committed with this section); a session that
loaded route_22's ``grt.odb`` and ran that procedure moved 443 times and
left 245, as the trial did. No run of the global-route stage with it
has been made.

6 Open
======

- 245 buffers stay where both the centre and the nearest point of their
  box are over an SRAM.
- A chain of ``wire`` buffers that follows a detour of its global route
  is not stray by this measure, since each buffer lies between its
  neighbours (route_22's worst path). Such chains need a measure of their
  own, for example the buffered length against the distance between the
  chain's ends.
- Neither run has been routed in detail; hold after the stage is 0.073
  and 0.067 ns, below the 0.1 ns margin of the hold repair.
