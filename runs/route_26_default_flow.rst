..
   -------------------------------------------------------------------------
   route_26_default_flow.rst  The committed flow from an empty build folder
   -------------------------------------------------------------------------

=========================================================================
Run route_26: the committed flow from an empty build folder
=========================================================================

1 Purpose
=========

Build the layout that ``make signoff`` makes from a clean checkout of
commit 80588b6 (RTL of commit 08cf7af), judge it with the full sign-off
run, and list every item that fails in ``signoff/pending`` with its
figure and cause. The machine's cache was empty, so every stage ran
again from the committed files.

2 Run
=====

A clean clone of 80588b6, ``FLOW_THREADS=14 make route JOBS=14`` from
17:57 UTC (route stage done at 22:40), then, in a copy of that clone
with the same build folder, ``FLOW_THREADS=6 make signoff JOBS=8
ECO_ROUNDS=0`` from 22:41. With the default ``ECO_ROUNDS=2`` both ECO
rounds drop on this database and pass it on unchanged, as route_25's
first round did on the identical database (record route_25, section 5),
so the final database is the one that the default gives; ECO_ROUNDS=0
only skips the two rounds' run time.

Every stage gave route_25's figures:

.. code-block:: text

   place: worst slack -0.781 ns, hold 0.046 ns
   cts: worst slack -0.331 ns, hold 0.088 ns
   grt: global route overflow 1; overflow after repair 21
   route: detailed route violations 0; antenna violations after detailed route 268
   route: antenna rounds 46, 7 and 2 nets left, each round with 0 router violations
   route: extraction, worst slack -0.951 ns (scan_en low), tns -12.579 ns, hold 0.033 ns

3 Sign-off (signoff_10)
=======================

The full sign-off run (``signoff run --record``, 8 jobs, version 1.6d)
of the ``make signoff`` above judged the final database and gave
route_25's ``signoff_09`` figures item for item:

.. code-block:: text

   slack        fail setup/func/ss_100C_1v60: -0.95126 ns, u_bunch_counter/phase to
                link[5].u_writer/expected_slot[4]; 6 of 26229 endpoints miss, by 3.182 ns in all
   antenna      fail nets: u_hit_compactor/net6480 on met1 (430.54, at most 400),
                u_read_control/net10013 on met2 (548.33, at most 400)
   clocks       fail slew/func/tt_025C_1v80 and slew/shift/tt_025C_1v80: 167.3 ps (at most 150),
                link[0].u_reader/candidate_hits[41] CLK; 14 of 16 items pass
   electrical   fail slew at ss, tt, ff in both modes: 571, 99 and 45 pins (worst 2.988 ns at ss);
                fail capacitance at ss, tt, ff in both modes: 11, 10 and 9 pins
                (worst link[4].u_bank/u_sram/dout1[18], 257.4 fF against 27.56 fF); fanout passes
   pass         design, size, structure, equiv, bench, coverage, placement, grid, macros,
                crossings, power, parasitics, corners, gatesim, routing, rtl, ir, constrained,
                exceptions, sdc, mutants, lvs, drc (0 markers)

The verdict was SIGNOFF FAIL with 24 checks passed, against the pending
rows as they stood. ``runs/signoff.csv``, which ``--record`` wrote, is
byte for byte that of signoff_09. With the new rows,
``signoff run --only antenna,slack,clocks,electrical`` (6 jobs, its own
``--out``) on the same database gave OPEN for all four groups, every
failing item under a row.

Of these, the items of capacitance, fast-corner slew, antenna, setup and
clock-pin slew had no row in ``signoff/pending``, and the slew rows named
``signoff_08``'s figures. The rows now name each failing item of this
run with its figure and cause. The project's own checks of route_25
(``signoff_09``, record route_25, section 7) stand for this layout, which
repeats route_25's at every stage; the clock and correlation rows give
those figures.

4 Trial eco_18: an incremental global route in the ECO round
============================================================

The ECO round's global route of the whole block gives the changed nets
guides that need not follow the wires kept around them, which on this
database sends 55 of them over twice their pin span and makes the round
read -2.645 ns on extraction (record route_25, section 5). Trial eco_18
ran the round (``make eco1``, 8 threads) on route_26's route-stage
database with the global router opened incrementally before the first
edit and closed after legalization, so that it routes again only the
nets that the round touched, against the routes of the rest. A check of
the same session on ``grt.odb`` (one buffer on each of five long nets
and the electrical repair) gave every net of two pins or more a guide.

.. code-block:: text

   eco: after repair on the estimate, setup 0.018 ns with scan_en low, hold 0.101 ns, 88 slew and capacitance violations
   eco: 493 cells added, resized or moved
   eco: 0 nets of two pins or more without a guide after the incremental route
   eco: 20 of 895 changed nets with guides over twice their pin span and 100 um, 18646 um beyond their spans

The whole-block route of the committed script gave 55 nets and
50,104 um beyond. The trial was stopped during its detailed route (118
violations after the eighth pass), so it has no extraction and no
verdict, and its change is not in the flow. The change, against
``flow/eco.tcl`` of commit 80588b6:

.. code-block:: diff

   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index b42cb0b..d77f773 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -13,8 +13,8 @@ set reports    $flow_dir/reports
    
    # The stage passes the route stage's database and extraction on unchanged
    # when there is nothing to repair, or when the round below leaves any class
   -# of violation worse than it found it (run route_07: the round sized its
   -# repeaters on no wire at all, and setup went from -2.159 to -4.889 ns)
   +# of violation worse than it found it, so that a round never costs the
   +# layout what it had
    proc eco_keep_route {reason} {
        global flow_dir reports eco_input eco_output
        puts "eco: $reason; the database and extraction of $eco_input are kept"
   @@ -131,19 +131,36 @@ foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { dict set ndr_nets [$net getName] [list $net [$net getNonDefaultRule]] }
    }
    
   +# ----------------------------------------------------------------------------
   +# Incremental global route
   +# ----------------------------------------------------------------------------
   +
   +# The global router holds the routes of the input database from here on,
   +# and follows every edit below: a net that the round makes, cuts, joins or
   +# whose cells move or change size is routed again when the incremental
   +# route closes after legalization, against the routes of every net that
   +# the round leaves alone. Its guides therefore see the block's real use of
   +# each global-route cell. The capacity held back is none, since the
   +# detailed router keeps the wires of the nets that the round leaves alone.
   +set eco_route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
   +set eco_congestion_iterations 40
   +foreach {layer adjustment} $eco_route_layer_adjustments {
   +    set_global_routing_layer_adjustment $layer $adjustment
   +}
   +if {![grt::have_routes]} { error "eco: no global routes in $flow_dir/$eco_input.odb" }
   +global_route -start_incremental
   +
    # ----------------------------------------------------------------------------
    # Clock leaf drivers
    # ----------------------------------------------------------------------------
    
    # Sign-off bounds the clock-pin slew at the typical corner, which the flow
   -# does not load. At the clock pins over that bound in signoff_04 the slow
   -# corner read 1.5 times the typical slew, so a leaf whose register clock
   -# pins reach eco_clock_slew_ns at the slow corner has its driver sized up
   -# to the largest clock buffer or clock gate; its wire stays. On route_11's
   -# global routes the leaves over 0.22 ns were split leaves under a clkbuf_8
   -# and tree leaves under a clkbuf_16. A leaf whose driver is already the
   -# largest is listed and left. The sinks gain a few tens of picoseconds,
   -# which the setup and hold repair below see.
   +# does not load; the slow corner reads about 1.5 times the typical slew
   +# at a clock pin. A leaf whose register clock pins reach eco_clock_slew_ns
   +# at the slow corner therefore has its driver sized up to the largest
   +# clock buffer or clock gate; its wire stays. A leaf whose driver is
   +# already the largest is listed and left. The sinks gain a few tens of
   +# picoseconds, which the setup and hold repair below see.
    set eco_clock_slew_ns 0.2
    set eco_clock_upsize {
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16
   @@ -188,11 +205,11 @@ eco_print "after the clock leaf drivers, antennas not counted" $sized
    # Steiner trees with the fitted layer values. The estimate is made for
    # every net first, so that the resizer has a source to estimate changed
    # nets from, and the extraction then replaces it on every net that it
   -# holds. With only the extraction loaded, the resizer took its new nets as
   -# bare pins (EST-0027, run route_07: setup -2.159 to -4.889 ns). On a
   -# global-route estimate of the whole block, which reads setup 0.26 ns
   -# worse than the extraction, the round went from -0.300 to -0.594 ns
   -# (route_10's round).
   +# holds. With only the extraction loaded, the resizer would take its new
   +# nets as bare pins (EST-0027) and size their drivers for no wire; a
   +# global-route estimate of the whole block reads setup about 0.26 ns worse
   +# than the extraction, and the repair would chase paths that sign-off
   +# does not see.
    remove_fillers
    estimate_parasitics -placement
    read_spef -corner slow $flow_dir/$eco_input.slow.spef
   @@ -209,14 +226,12 @@ foreach key {setup hold electrical} {
    # Register pull
    # ----------------------------------------------------------------------------
    
   -# In signoff_05 every setup miss (-0.464 ns on 7 endpoints) was a register
   -# of link 6's reader that the placer had put 0.3 to 1.4 mm from the last
   -# gate of its input cone, towards the compactor that it feeds: four
   -# repeaters on the way took 1.2 ns, and the leaf that clocked it reached
   -# it 0.69 ns before the leaf of the launching register. The same
   -# registers had 4.9 to 9.2 ns to spare on their outputs. A register at a
   -# setup endpoint with at least eco_pull_q_margin_ns to spare on its output
   -# and at least eco_pull_min_um from that gate therefore moves onto the
   +# The placer can put a register far from the last gate of its input cone,
   +# towards the logic that it feeds, so that repeaters on its input wire
   +# and an early capture leaf make a setup miss while its output has
   +# nanoseconds to spare. A register at a failing setup endpoint with at
   +# least eco_pull_q_margin_ns to spare on its output and at least
   +# eco_pull_min_um from that gate therefore moves onto the
    # gate (legalization below places it beside), the buffers that each
    # drove only the next on the way to it are taken out with their antenna
    # diodes, and its clock pin joins the leaf of the nearest register whose
   @@ -224,7 +239,7 @@ foreach key {setup hold electrical} {
    # output wire is then long instead of its input wire, and the repair below
    # buffers it. The nets whose driver moved are made again under new names,
    # so that the extraction, which knows only the old names, gives way to an
   -# estimate on them (run eco_08).
   +# estimate on them.
    proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
    
    set eco_pull_q_margin_ns 2.0
   @@ -251,10 +266,9 @@ proc eco_diodes {net} {
    }
    # The antenna repair names its diodes ANTENNA_1 onwards from the first free
    # number, and then takes the numbers after it without a check: with a gap
   -# below the last diode its new diode took a name that was in use, and the
   -# repair crashed on the cell that it could not make (the first trial of run
   -# eco_08). The diodes with the highest numbers therefore take the numbers
   -# of those taken out.
   +# below the last diode a new diode takes a name that is in use, and the
   +# repair stops on the cell that it cannot make. The diodes with the
   +# highest numbers therefore take the numbers of those taken out.
    proc eco_close_diode_gaps {} {
        set block [ord::get_db_block]
        set diodes [dict create]
   @@ -412,11 +426,11 @@ if {[llength $pulled]} {
    # Long signal wires
    # ----------------------------------------------------------------------------
    
   -# On route_10's extraction the slew misses that the electrical repair left
   -# were mostly signal wires of about 2 mm, run on met1 and met2 round the
   -# banks (2.5 to 4.3 kOhm against 0.4 to 0.56 pF) behind drivers that were
   -# already the largest: the resizer buffers along the Steiner tree, which
   -# is about half as long, and finds no miss there (run eco_05). Each signal
   +# The slew misses that the electrical repair leaves on the extraction are
   +# mostly signal wires of about 2 mm, run on met1 and met2 round the banks
   +# (2.5 to 4.3 kOhm against 0.4 to 0.56 pF) behind drivers that are already
   +# the largest: the resizer buffers along the Steiner tree, which is about
   +# half as long, and finds no miss there. Each signal
    # net with a slew miss on the extraction therefore gets a buffer halfway
    # between its driver and the centre of its loads, which then drives every
    # load; the wire's slew falls with the square of its length. A point
   @@ -446,8 +460,8 @@ proc eco_outside_banks {x y} {
    }
    
    # A straight line from the driver to its loads that crosses a bank cannot
   -# be routed, and a buffer at its middle left one half round the bank's
   -# corner long once routed (run eco_06). Such a net gets its buffer at the
   +# be routed, and a buffer at its middle leaves one half round the bank's
   +# corner long once routed. Such a net gets its buffer at the
    # corner of the bank's keep-out that makes the way round shortest.
    proc eco_crosses {x0 y0 x1 y1 box} {
        lassign $box left bottom right top
   @@ -481,12 +495,8 @@ proc eco_detour_corner {x0 y0 x1 y1} {
        return [lrange $best 1 4]
    }
    # Each further buffer at the same keep-out corner stands 15 um further out
   -# on the corner's diagonal. In route_16's first round 16 of the 59 corner
   -# buffers stood at bank 2's south-east corner; the round's global route
   -# put 45 of its 142 cells over capacity round that corner, and the
   -# detailed router left four of its five shorts there. With the buffers
   -# spread, the same round's global route had 80 cells over capacity, 11 of
   -# them there, and 5 detoured nets in place of 13 (run eco_16).
   +# on the corner's diagonal, since buffers stacked at one corner overfill
   +# its global-route cells and leave the detailed router shorts there.
    set corner_buffers [dict create]
    set corner_step_um 15.0
    
   @@ -507,9 +517,9 @@ set wire_buffers 0
    set wire_corners 0
    set wire_left {}
    # Loads spread over more than 300 um are split at the median of the
   -# longer side, with a buffer for each half. In run eco_12 one buffer at
   -# the south-east corner of bank 4 drove loads north and south of the
   -# bank, and its net went round the bank with 2.5 mm of wire.
   +# longer side, with a buffer for each half, since one buffer at a bank's
   +# corner with loads on both sides of the bank drives a net that goes
   +# round the bank.
    proc eco_load_groups {loads} {
        set placed {}
        foreach load $loads {
   @@ -575,14 +585,9 @@ eco_print "after the long wires, antennas not counted" [eco_figures]
    # ----------------------------------------------------------------------------
    
    # Slew and capacitance first, then setup, then hold on delay cells only, as
   -# in the route stage. Setup repair may remove buffers again: on route_10's
   -# extraction the electrical repair put two buffers on the link 6 reader's
   -# long wire to candidate_hits[21] and took setup from -0.300 to -0.640 ns;
   -# setup repair that removes buffers then reached 0.002 ns with two more
   -# slew violations than before it, where setup repair without removal
   -# reached -0.600 ns (trials on route_10's database). The resizer no longer
   -# routes globally while it works, so removing a buffer whose net has no
   -# global route cannot stop it as it did in route_10's round (GRT-0013).
   +# in the route stage. Setup repair may remove buffers again, since the
   +# electrical repair can put buffers on a long wire of a critical path
   +# that cost more delay than the slew that they save.
    repair_design -slew_margin 10 -cap_margin 10
    functional_setup {
        if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup -repair_tns 100 -max_passes 10 }
   @@ -621,12 +626,8 @@ foreach inst [$block getInsts] {
    puts "eco: [llength $changed] cells added, resized or moved"
    
    # A changed net whose wire runs far beyond its pins carries the wire of
   -# the net that it was cut from: the global router takes that wire as the
   -# net's route and the detailed router follows it. In route_14 the load
   -# side of a long-wire buffer in the compactor kept 1,950 um of wire over
   -# pins 131 um apart, and its 434 fF made the worst setup path. Such a net
   -# loses its wire before the global route, which routes it from its pins;
   -# every other changed net keeps its wire as its route, as before.
   +# the net that it was cut from, and the detailed router would follow it.
   +# Such a net loses its wire here, and is routed from its pins.
    proc eco_wire_um {net} {
        set wire [$net getWire]
        if {$wire eq "NULL"} { return 0.0 }
   @@ -674,42 +675,27 @@ dict for {name net} $stale_candidates {
    }
    puts "eco: [llength $stale_nets] of [dict size $stale_candidates] changed nets lost a wire over twice their pin span before the global route: $stale_nets"
    
   -# The global route of the whole block, after the repair and legalization,
   -# gives the guides from which the detailed router routes the round's nets
   -# again; every other net keeps its wire. The resizer no longer opens an
   -# incremental global route of its own, and one opened by the round only
   -# around legalization missed the nets that the repair had made: 91 nets
   -# were left open in trial B of run eco_05, which sign-off's routing check
   -# found and the round's own figures did not.
   +# The incremental route opened before the first edit closes here and
   +# routes every net that the round touched. A net left without a guide has
   +# no route for the detailed router, which would leave it open, so the
   +# round then falls back to a global route of the whole block.
    #
   -# No antenna repair on the global routes here: a global route of the whole
   -# block reads every net as if unrouted, and in route_08's round it added
   -# 679 diodes on nets whose routed wires met the rule. The rounds after the
   -# detailed route below repair what the round's own nets break.
   -#
   -# The round's global route is of the whole block and does not see the
   -# wires of the nets that keep them, so its guides for the round's nets are
   -# only as good as its own solution. In route_16's first round, with the
   -# route stage's layer adjustments and 40 congestion iterations, the global
   -# router sent 58 of the 518 nets on the round's new cells over twice their
   -# pin span (56 mm of guide in all); on that round's database adjustments of
   -# zero and 5 iterations left 10 such nets (6.6 mm). Those 5 iterations
   -# leave overflow, though: in route_19's first round 91 global-route cells
   -# were over capacity, 83 of them cells of no capacity at all, and the
   -# antenna repair routes the nets that gain a diode on the same solution.
   -# One such net, link[7].u_settings/net17576, was given a met2 guide 440 um
   -# straight across the SRAM of bank 7, and 359 of the 365 violations that
   -# the round left were its shorts with the SRAM and the supplies. So the
   -# round's global route now runs the route stage's 40 iterations, with
   -# adjustments of zero, and the long detours are counted below. These
   -# settings stand here rather than in the block settings, which every stage
   -# reads.
   -set eco_route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
   -set eco_congestion_iterations 40
   -foreach {layer adjustment} $eco_route_layer_adjustments {
   -    set_global_routing_layer_adjustment $layer $adjustment
   +# No antenna repair on the global routes here: the rounds after the
   +# detailed route below repair what the round's own nets break, on their
   +# routed wires.
   +global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
   +    -congestion_report_file $reports/${eco_output}_global.rpt
   +set unguided {}
   +foreach net [$block getNets] {
   +    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
   +    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
   +    if {[llength [$net getGuides]] == 0} { dict set unguided [$net getName] 1 }
   +}
   +puts "eco: [dict size $unguided] nets of two pins or more without a guide after the incremental route: [lrange [dict keys $unguided] 0 19]"
   +if {[dict size $unguided] > 0} {
   +    global_route -congestion_iterations $eco_congestion_iterations -allow_congestion \
   +        -congestion_report_file $reports/${eco_output}_global.rpt
    }
   -global_route -congestion_iterations $eco_congestion_iterations -allow_congestion -congestion_report_file $reports/${eco_output}_global.rpt
    check_placement -verbose
    
    # Decap and fill go back before the router, as in the route stage, so that
   @@ -728,27 +714,17 @@ proc eco_violations {report} {
    
    # Only the nets whose pins the round added, resized or moved lose their
    # wires, and the detailed router routes them again from the guides of the
   -# global route above; every other net keeps its wire. Routing every net
   -# again from its guides took 10 passes from 75,685 violations to 896 in
   -# route_08's round, at 5 to 15 minutes a pass.
   +# global route above; every other net keeps its wire, since routing every
   +# net again from its guides does not converge in the stage's time.
    #
    # A detailed route started on the database that the route stage saved
   -# stops with DRT-1231 (a pin without an access point) on pins of nets
   -# whose wires it keeps: 6 pins in route_07's round, 12 in eco_01's, and
   -# one in each of four starts on cts_06's database, on nets that the round
   -# had not changed. Each pin checked so far (three reset pins of scan
   -# flops) is a met1 pin that reaches less than 0.2 um across a
   -# global-route cell edge, while its access points lie on the near side.
   -# The router's source (FlexDRWorker::initNet_term_helper) keeps for a
   -# router window only the access points inside it, so a window on the far
   -# side that finds the net's wire on the pin has none; that reading of the
   -# source was not traced further. The global router misses the same pins:
   -# the global-route estimate on which the round once worked warned of a
   -# missing route to a pin (EST-0026) on all five such nets of cts_06's
   -# database. So every net with a wire and such a pin is routed again from its
   -# guide as well, as the route stage's first detailed route routed every
   -# net without failing. In run eco_03 that was 248 nets, and no start
   -# stopped. A start that still stops with DRT-1231
   +# can stop with DRT-1231 (a pin without an access point) on pins of nets
   +# whose wires it keeps. Such a pin is a met1 pin that reaches less than
   +# 0.2 um across a global-route cell edge, while its access points lie on
   +# the near side: the router keeps for a router window only the access
   +# points inside it, so a window on the far side that finds the net's wire
   +# on the pin has none. So every net with a wire and such a pin is routed
   +# again from its guide as well. A start that still stops with DRT-1231
    # is started again with those nets' wires taken off as well, up to three
    # times; only then is every wire taken off, which within the session has
    # always found its access points.
   @@ -826,11 +802,8 @@ proc eco_destroy_wires {} {
    }
    #
    # The router runs its own schedule of 64 passes, which ends as soon as no
   -# violation is left. Full routes of this block have reached zero in 11 to
   -# 16 passes (route_07, route_19's first round). A cap of 25 ended every
   -# antenna round of route_19's first round on a pass that rips up whole
   -# windows: round 1 was at 15 violations after pass 24 and ended at 47
   -# after pass 25.
   +# violation is left; a lower cap can end a route on a pass that rips up
   +# whole windows.
    set eco_route_passes 64
    set eco_access_retries 3
    proc eco_detailed_route {report} {
   @@ -863,10 +836,9 @@ proc eco_detailed_route {report} {
    # Nets with a non-default rule (the clock spine at double width and
    # spacing) are routed again whole from their guides before each detailed
    # route, with their rule put back if the global router dropped it
   -# (GRT-0273). Left with their wires, the router ripped up part of
   -# clock_spine_0 in run route_09's round and left it open, with four met3
   -# pieces under the minimum area, though it reported no violation; sign-off
   -# found both, and the route stage's database had neither.
   +# (GRT-0273). Left with their wires, the router can rip up part of such a
   +# net and leave it open, with pieces under the minimum area, and report no
   +# violation.
    proc eco_route_ndr_nets_again {} {
        global ndr_nets
        set destroyed 0
   @@ -933,8 +905,7 @@ set antennas [ant::antenna_violation_count]
    puts "eco: detailed route violations $violations, antenna violations $antennas"
    
    # Rerouted long nets can break the antenna rules. Each round adds diodes
   -# on the routed wires and routes again the nets that gained one; the
   -# route stage needed four rounds (route_08: 206, 38, 8, 2 nets).
   +# on the routed wires and routes again the nets that gained one.
    set eco_antenna_rounds 4
    set round 0
    while {$antennas > 0 && $round < $eco_antenna_rounds} {
   @@ -962,9 +933,8 @@ while {$antennas > 0 && $round < $eco_antenna_rounds} {
    }
    
    # Nets named in the router's violation markers lose their wires and are
   -# routed again from their guides. In route_16's first round the antenna
   -# rounds left five shorts on met1 and met2 between eight nets at the
   -# south-east corner of bank 2, through 25 passes of each of three routes.
   +# routed again from their guides, since a short that survives the passes
   +# of a route stays through the next route too.
    set eco_violation_retries 2
    proc eco_violation_nets {report} {
        set block [ord::get_db_block]

5 Result and open
=================

route_26 is the layout that the committed flow builds. ``signoff`` gives
it SIGNOFF FAIL with 24 checks passed against the rows as they stood, and
every failing item now has a row. Open: setup at ss, the two antenna
nets, clock-pin slew at tt, slew and capacitance at every corner, all
behind the dropped ECO round; the incremental global route of trial
eco_18 needs a finished round, an extraction and a sign-off run before
it can enter the flow.
