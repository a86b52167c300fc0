..
   -------------------------------------------------------------------------
   place_04_settings_at_banks.rst  Link settings held at their banks
   -------------------------------------------------------------------------

=============================================
Run place_04: link settings held at the banks
=============================================

1 Cause
=======

Every setup miss of signoff_04 and of the ECO trials on route_10's
database lay in link 6's reader, from ``capture_half_q`` through the
pedestal select and the threshold to ``candidate_hits``. The cells of
that path were spread along the south band from x = 131 um (the
``mux4_4`` of the pedestal select, beside link 6's pedestal registers)
to x = 2,221 um (``candidate_hits[3]``), with five wire repeaters on it,
while bank 6 spans x = 788 to 1,471 um. Only the read data flops were
held at the banks, and the placer put the settings of links 0 and 3
under bank 2 and swapped those of links 5 and 6. The medians of the cell
x positions in route_12's placement (route_10's lie within 30 um of them)
were:

=====  ===============  ===========  =============
Link   Bank x (um)      Reader (um)  Settings (um)
=====  ===============  ===========  =============
0      15 to 698        1,605        1,571
3      15 to 698        1,577        1,563
5      15 to 698        1,123        1,089
6      788 to 1,471     785          440
=====  ===============  ===========  =============

2 Change
========

Every eighth flop of each link's settings (35 of 281) is placed before
global placement in two rows beyond its bank's read data flops, spread
evenly over the bank's width, and held there as the read data flops are
(``place.tcl``, section on link settings). The trial ran the place, tree
and route stages of commit 7c013c9 with that change, by hand outside
``make``, on route_12's power-grid database, at 4 threads (place and tree) and 5
threads (route). The change as committed gives the same placed database
bit for bit at 4 threads.

3 Result
========

The medians after the change are given below, then the stage figures at
ss_100C_1v60 against those of route_11 and route_12, whose place and
tree stages had the same inputs and gave the same figures. Setup is read with ``scan_en`` low, as the stages repair it; the
flow's own stage report also times the ``scan_en`` path delay, which
sign-off holds by case analysis in both modes.

=====  ===============  ===========  =============
Link   Bank x (um)      Reader (um)  Settings (um)
=====  ===============  ===========  =============
0      15 to 698        768          654
3      15 to 698        678          591
5      15 to 698        478          454
6      788 to 1,471     1,247        1,120
=====  ===============  ===========  =============

==========================================  ==================  ==================
Figure                                      route_11            place_04
==========================================  ==================  ==================
Place stage WNS, 0.6 ns margin              -1.402 ns           -0.572 ns
Place stage TNS                             -13.692 ns          -3.264 ns
Tree stage, worst ``clk`` path, margin      -0.699 ns (link 6)  +0.029 ns
Tree, ``clk`` insertion, placement          5.533 to 6.039 ns   5.476 to 5.853 ns
Tree, skew, placement                       0.506 ns            0.377 ns
Global route, setup (judge script)          -6.649 ns           -4.348 ns
Global route, hold (judge script)           -0.315 ns           -0.165 ns
Global route, ``clk`` insertion             5.732 to 7.079 ns   5.600 to 6.759 ns
Global route, skew                          1.347 ns            1.158 ns
Global route, port registers from mean      0.665 ns            0.343 ns
Global-route congestion report, overflow    5 in 5 cells        168 in 149 cells
==========================================  ==================  ==================

The overflow sits in channel A between banks 1 and 4 (x = 1,000 to
1,400 um), on the readers' and settings' own nets of links 1 and 4,
where the cell density after the tree reached 50 to 59% in 100 um
squares against at most 50% before. The route stage's result on this
placement is given in section 4.

4 Route stage and variants
==========================

The route stage on this placement stopped at its own guard on the first
global route:

.. code-block:: text

   route: global route overflow 168
   Error: route.tcl, 74 global route left 168 overflow

The overflow nets in that area are the readers' and settings' own nets
of links 1 and 4, the tree's channel A nets, and nets of the compactor
and the registers passing through. Holding the settings moved the
readers of links 0 and 3 from the east end of channel A to their banks
at the west edge, so their 53 output bits each now cross channel A to
the compactor. That is the likely cause, but the nets were not counted
one by one.
Two variants were judged the same way (place, tree and the global-route
judge script, 4 threads):

=====================================  ===========  ==============  =========  ==================
Variant                                Place WNS    Global route    Overflow   ``clk`` on a global
                                                    setup                      route, skew
=====================================  ===========  ==============  =========  ==================
Settings of the south row only         -0.593 ns    -4.291 ns       31         3.319 ns (10.322 ns
                                                                               max), hold
                                                                               -2.226 ns
Every link, reader and settings cells  -0.540 ns    -1.093 ns       101        2.739 ns (one SRAM
padded by one site each side                                                   pin at 8.174 ns)
=====================================  ===========  ==============  =========  ==================

Timing-driven global placement (``place_timing_driven`` 1, on the flow as
it stands, without held settings) was tried as well. Its virtual repair
kept its buffers, which grew the placed area by 177,157 um2 (31%), and
the scan stitch then stopped, because those buffers sat between flops'
``Q`` and ``SCD`` pins:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 742013.89 (+31.36%)
   Error: place.tcl, 183 link\[0\].u_front_end/channel\[30\]$_DFFE_PP_ is already stitched: its SCD is not its own Q

Holding only the south row changed the tree stage's gate clones and legs
enough to take ``clk`` insertion to 6.832 to 7.590 ns on the placement
estimate. Padding relieved channel A but left 101 overflow, above the
route stage's bound of 40, and one SRAM clock net detoured on the global
route.

5 Decision
==========

Not taken: the change was reverted, so the flow places as in route_12.
Link 6's setup miss stays a placement cause. A held placement needs room
for the readers' outputs along channel A first, for example by holding
the readers' output registers towards the compactor as well, and that has
not been tried.
