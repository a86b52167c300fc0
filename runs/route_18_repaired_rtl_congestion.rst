..
   -------------------------------------------------------------------------
   route_18_repaired_rtl_congestion.rst  Layouts of RTL 7ecbcfe, global route
   -------------------------------------------------------------------------

===============================================================
Run route_18: layouts of the repaired RTL up to global routing
===============================================================

1 Runs
======

``make signoff FLOW_THREADS=10 JOBS=10`` from a clean clone of commit
4c4334f (RTL 7ecbcfe, writers free, met3 global-route adjustment 0.05),
started 2026-12-30 at 03:30. Placement ended at 03:45, the tree stage at
03:52, and the route stage stopped with an error at 04:16 after its first
global route.

2 Results
=========

.. code-block:: text

   place: worst slack -0.242 ns at u_hit_compactor/u_queue.store[1][747]
   cts: clk slow insertion 5.196 to 5.578 ns, skew 0.381 ns; fast 1.9 ns
   cts: worst functional slack -0.011 ns with the 0.33 ns margin and scan_en low
   route: global route overflow 282
   GRT-0096: met1 46, met2 90, met3 210, met4 105, total 451

The tree stage is within 11 ps of setup, and its insertion is 5.2 to
5.6 ns against 5.4 to 5.9 ns in route_16. Global routing is the block.
Its overflow is spread over five areas rather than one: the south band
at x 800 to 1,000 um (readers and settings of links 5 and 6, 44 grid
cells), the east ends of channel A and of the middle row at x 1,400 to
1,500 um (41), the bottom of the north band along the north row of banks
and its east end at x 2,200 um (about 70), channel B at x 1,200 to
1,700 um (19) and the west end of channel B (16). Against route_17a the
met3 adjustment gave 1.4% more met3 resource, and met3 still holds 210
of the 451.

The north band's fence holds the front ends and the north row's writers,
15,701 cells at a density of 0.252 against the fence density of 0.25.
With writers of 148 cells it held about 12,000. Trials of the causes were
each judged at their first global route (section 3).

3 Trials
========

Each trial is a clean clone with one setting of ``flow/settings.tcl``
changed by hand, run by ``make route`` and judged at the route stage's
first global route. Runs route_18b and route_18c are clones of commits
c924fb6 and 7ccb9e6, whose RTL and flow inputs are those of route_18, on
6 threads. The results are given in the following table, with
route_18 itself for comparison.

==========  ===========================  ===========  ============  ==========
Run         Change                       Tree slack   Overflow      GRT-0096
==========  ===========================  ===========  ============  ==========
route_18    none                         -0.011 ns    282           451
route_18b   ``place_density`` 0.20       0.021 ns     577 (stopped  --
                                                      at round 39)
route_18c   ``band_weights`` 1.3, 1.25,  -0.377 ns    204           343
            0.7, 0.75
route_18d   ``band_weights`` 1.3, 1.25,  -0.375 ns    268           468
            0.85, 0.8
==========  ===========================  ===========  ============  ==========

A lower placement density spreads every cell further and made the
overflow worse. Giving the north band 1.3 of the shares (a fence of
261 um at a density of 0.212) took its overflow away, both along the
north row of banks and at its east end, while channel B, narrowed from
0.8 to 0.7, gained overflow at x 1,300 to 1,500 um (44 grid cells).
The south band cluster at x 900 to 1,000 um, where the pins of the
south edge enter beside the readers of links 5 and 6, stayed at about
40 in every run. In route_18c the tree stage's worst path, at link 3's
reader, moved to -0.377 ns.

Run route_18d, from commit fe59509 (RTL e2415c0, whose change touches
only read control) on 8 threads, gave channel B and the south band back
some height from channel A. Its total wire demand rose to 50.2% of the
resource against 45.9% in route_18, and the south band cluster at x 800
to 1,000 um grew to about 100 grid cells, so channel A's height did more
for the through routes than the south band's. Its tree stage's worst
path, from ``u_cdc_handshake/access_address`` into link 0's counters,
read -0.375 ns.

4 Decision
==========

No setting tried removes the overflow. The north band needs the height
of route_18c for its writers, and channels A and B and the south band
cannot give it up without overflowing themselves, while the outline is
fixed at RTL freeze. The flow keeps the settings of route_18. The next
attempt has to take routing demand out of the bands, for example by
placing each writer's slot record where the write buses leave the
channels or by routing the channels' through traffic on met4, rather
than by moving the band boundaries again.

4 Not checked
=============

No layout of the repaired RTL reached detailed routing, so none was
signed off.
