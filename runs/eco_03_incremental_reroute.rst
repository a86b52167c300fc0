..
   -------------------------------------------------------------------------
   eco_03_incremental_reroute.rst  ECO round with an incremental route
   -------------------------------------------------------------------------

===============================================
Run eco_03: ECO round with an incremental route
===============================================

1 Cause
=======

The ECO stage of commit 878cf78 took every wire off after its round and
routed the whole block again from the guides, because a detailed route
started on the saved database stopped with DRT-1231 (a pin without an
access point). That route converged slowly: 896 violations after ten
passes on route_08's database, at 5 to 15 minutes a pass, and it was
stopped.

2 Runs
======

The ECO script ran alone, 4 threads, on the route-stage database and
extraction of trial cts_06 (its tree is not the committed one, but its
route stage is the committed one, with the repair on global routes). Its
round changed 255 cells (480 nets).

First, only the 480 changed nets were routed again. Each of four starts
stopped with DRT-1231 in its first pass, each on one pin: the reset pins
of ``pedestals[108]`` of link 7, ``pedestals[124]`` of link 2 and
``pedestals[115]`` of link 0 (``sdfrtp`` scan flops), about 10 minutes a
start. Their pins were read from the database: each is a met1 shape that
reaches 55 nm across the edge of a global-route cell (6.9 um), with the
rest of the pin on the near side. The router's source keeps for a router
window only the access points that lie inside it (the check that raises
DRT-1231), so a window on the far side that holds the net's wire on the
pin finds none; this reading of the source was not traced further. A
scan of the database for nets with a wire and a met1 pin that reaches
less than 0.2 um across a cell edge found 249, among them the three
above and all five nets whose global routes miss a pin (EST-0026).

Second, with the commit of this record: the 480 changed nets and those
nets (248 with a wire) were routed again, and every other net kept its
wire. No start stopped. The script's own full reroute and its retry after
DRT-1231 were not needed.

3 Results
=========

===================================  ===================================
Step                                 Result
===================================  ===================================
Repair on the global-route estimate  setup -3.272 to -2.763 ns (scan_en
                                     free), slew and capacitance 591 to
                                     190, hold to 0.100 ns
Detailed route                       13,926 violations after the first
                                     pass, 0 after the eighth (about
                                     20 minutes)
Antenna rounds                       18 nets, 2 after the first round, 0
                                     after the second
Whole stage                          about 77 minutes, 4 threads
===================================  ===================================

Extracted, before and after the round, on the flow's corners:

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Setup, scan_en free                -2.006 ns       -2.577 ns
Setup, scan_en low (functional)    -1.587 ns       -0.480 ns
Hold at fast                       0.049 ns        0.032 ns
Slew and capacitance at slow       586 pins        258 pins
Antenna nets                       1               0
``clk`` insertion at slow          5.188-6.645 ns  5.420-7.069 ns
``clk`` port registers from mean   0.625 ns        0.692 ns
=================================  ==============  ==============

The stage dropped the round, since setup as the flow counted it was
worse. That worst path runs from the ``scan_en`` port to the first stage
of the APB reset synchronizer under the bound of the clock crossing. It
exists only because the flow leaves ``scan_en`` free for hold repair;
the functional mode holds it low, and sign-off read that database's
worst setup as -1.588 ns, the functional figure. So the stage now counts
and repairs setup with ``scan_en`` held low (commit d2ede0e); read so,
the round would have been kept.

The antenna rounds put three diodes on ``clock_spine_1`` (the hub net,
which drives every branch buffer), and the global router rerouted it
without its double-width rule (GRT-0273, "Disabled NDR to reduce
congestion"). ``clk`` insertion then rose by 0.37 ns at its mean and the
port-register spread by 0.067 ns on the flow's extraction. That is a
weakness of the round, listed in the README; the stage does not judge
the clock.

4 Not run
=========

The round with setup counted with ``scan_en`` held low, and sign-off of
the round's database. The route stage and the tree stage still repair
setup with ``scan_en`` free.
