..
   -------------------------------------------------------------------------
   flow.rst  The manatee_evb flow as a baseline for other blocks
   -------------------------------------------------------------------------

=====================================
Manatee-EVB implementation flow
=====================================

1 Flow
======

The flow takes a block from SystemVerilog to GDS on sky130A with the
high-density library ``sky130_fd_sc_hd`` only. It is the team's own Tcl
for Yosys and OpenROAD, one script per stage under ``flow/``, driven by
make. Each stage reads the database of the stage before, saves its own,
and runs again only when the content of its inputs changes. Manatee-EVB
is the first block to use it, and the flow becomes the baseline for the
chip's other blocks. This document describes the flow inputs of the
commit that carries it. Release 1.0 of the
block rests on flow version 1.0, the flow inputs of commit 2e1db25 (run
route_14, sign-off run signoff_07). Each figure names the run that gave
it.

The tools of the flow are given in the following table.

================  ==========================  ======================================
Tool              Version                     Use
================  ==========================  ======================================
Yosys             0.69 (``read_slang``        Synthesis
                  built in)
OpenROAD          26Q2                        Floorplan to ECO, extraction, views
KLayout           0.30.8                      DEF to GDS
Tcl               ``tclsh``                   Technology set-up, cell counts
================  ==========================  ======================================

The constraints read SDC procedures of the installed sign-off command
(``at_mean_arrival``, which counts port delays from the mean clock
arrival at the port registers), so each stage that reads them needs
that installation.

2 Technology set-up
===================

``make tech`` runs ``flow/make_tech.tcl`` on the kit under ``$PDK_ROOT``
and writes ``tech.tcl`` and run-time copies of the SRAM views into
``tech/`` of the flow folder. All later stages source ``tech.tcl``.
Nothing from the kit is copied into the repository. The set-up is rebuilt
when the script, the fitted layer RC (``flow/layer_rc.tcl``), any of the
three cell Liberty files, the cell or technology LEF, the SRAM views or
the extraction rules change.

``tech.tcl`` holds the views of each corner, the cell lists of section 3,
the scan pairs and the layer RC of section 4. The corners are given in the
following table.

=========  ==============  ==================  ===============================
Corner     Library         Extraction rules    Use
=========  ==============  ==================  ===============================
slow       ss_100C_1v60    max                 Setup and hold
fast       ff_n40C_1v95    min                 Hold
typical    tt_025C_1v80    nom                 Power and the typical views
=========  ==============  ==================  ===============================

The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical Liberty
view only, and the set-up gives each corner a copy of it. Two changes
are made to the copies, and the script stops if either does not find
what it expects:

- The 0.04 ns ``max_transition`` on ``addr0``, ``wmask0`` and ``addr1``
  is removed, because no cell of the kit drives a slew that low. The SDC
  holds those pins to 0.75 ns instead. The fast corner's copy is renamed
  so that both corners can load it in one run.
- ``ANTENNAGATEAREA 0.06`` is added to each of the 59 input pins of the
  LEF, because the kit's LEF has none and antenna repair would otherwise
  not see the nets into the SRAM.

Scan pairs map each flop of the ``dfxtp``, ``dfrtp`` and ``dfstp``
families to its scan twin (nine pairs). The script stops if a flop of
those families has no twin.

3 Cell lists
============

3.1 Don't-use
-------------

The don't-use list holds for all stages. Its groups are given in the
following table, with the count that the kit gave for route_03.

=======================================  =====  ==================================================
Cells                                    Count  Reason
=======================================  =====  ==================================================
``lpflow_*``                             34     Isolation cells, level shifters, keep-alive
                                                buffers and bleeders, which need a second supply
``probe_p_*``, ``probec_p_*``            2      Probe points, not logic
``macro_sparecell``                      1      Spare-cell cluster, placed only by an ECO
``diode_*``                              1      Antenna diodes, placed only by antenna repair
``dlclkp_*``                             3      Clock gates without a test enable, since each
                                                gate must take ``scan_en``
``ebufn_*``, ``einvn_*``, ``einvp_*``    13     Tristate drivers, since no net of the block has
                                                more than one driver
``*_0``                                  7      Minimum-size cells, too weak for the wire
                                                lengths of this block
=======================================  =====  ==================================================

The drive-1 buffers and inverters stay in use, because ABC picks them for
short local nets and repair sizes them up where slew or load needs it.

Synthesis takes a longer list, so that it maps to cells that later stages
can handle and leaves the special cells to the stages that place them on
purpose. The groups that it adds are given in the following table.

=======================  =====  ==================================================================
Cells                    Count  Reason
=======================  =====  ==================================================================
Other flop families      12     ``dfxbp``, ``dfrbp``, ``dfsbp``, ``dfbbp``, ``dfbbn``, ``dfrtn``,
                                ``edfxtp`` and ``edfxbp`` have no scan twin for the scan swap
Scan flops               24     ``sdf*`` and ``sedf*`` are put in by the scan swap after the
                                floorplan
Clock and delay cells    46     ``dl*``, ``clkbuf_*``, ``clkinv_*``, ``clkinvlp_*`` and
                                ``clkdlybuf*`` are left to the clock tree, hold repair and the
                                RTL wrappers
Clock gates              3      ``sdlclkp_*`` is instantiated only by the ``clock_gate`` wrapper
=======================  =====  ==================================================================

3.2 Special cells
-----------------

The other lists are given in the following table.

================  =================================================  =========================================
List              Cells                                              Use
================  =================================================  =========================================
Clock trunk       ``clkbuf_16`` (``clock_root_buffer``)              Spine stages and branch buffers, and
                                                                     the root of each builder tree
Clock tree        ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``          Buffers of the stock tree builder
                  (``clock_buffers``)                                below the taps and gates
Clock pads        ``clkbuf_8``, ``clkbuf_2``                         SRAM clock buffers and pads, with
                                                                     ``clkbuf_2`` for a pad before one input
Hold fix          ``dlygate4sd1_1``, ``dlygate4sd2_1``,              See the note below
                  ``dlygate4sd3_1``, ``clkdlybuf4s15``,
                  ``clkdlybuf4s18``, ``clkdlybuf4s25``,
                  ``clkdlybuf4s50`` (drives 1 and 2)
Tie               ``conb_1`` (``HI``, ``LO``)                        One tie for each load, with one site
                                                                     kept clear on each side
Tap               ``tapvpwrvgnd_1``                                  At 14 um spacing, at the floorplan
Fill              ``fill_8``, ``fill_4``, ``fill_2``, ``fill_1``     Gaps left after decap, and after ECO
Decap             ``decap_12``, ``decap_8``, ``decap_6``,            Before detailed routing
                  ``decap_4``, ``decap_3``
Port buffer       ``buf_4``                                          Each input and output port
================  =================================================  =========================================

A ``conb_1`` beside some cells breaks the kit's ``npc.2`` rule, which is
why each tie keeps a free site on both sides. Note that no stage passes
the hold-fix list to hold repair. The global-route stage holds the plain
buffers (``buf_*``, ``bufbuf_*`` and ``clkbuf_*``) back during its hold
repair, so that only delay cells are inserted there, while the clock
tree, shift-mode and ECO repairs choose from all cells that the don't-use
list allows.

4 Layer RC
==========

Before routing, wire parasitics are estimated from a unit R and C for
each layer and cut. These are fitted to the sign-off extraction of a
routed run of the block itself, as the Manatee-EVB design plan, section
13, describes. ``scripts/fit_layer_rc.py`` fits them from the routed
length and cuts of each net and writes ``flow/layer_rc.tcl``, which the
technology set-up reads. Layers and cuts that no routed net used (met5
and ``via4``, since signals stop at met4) keep the kit's figures. A layer
takes the kit's extraction rules for a minimum-width wire with neighbours
at twice the pitch, and a cut the resistance of the technology LEF.

The values fitted for Manatee-EVB, from the routed database of route_03
against the extraction of signoff_01, are given in the following table.

=======  ============  ============  ============  ============
Layer    Slow R,       Slow C,       Fast R,       Fast C,
         ohm/um        fF/um         ohm/um        fF/um
=======  ============  ============  ============  ============
met1     1.668         0.188         0.938         0.157
met2     1.668         0.193         0.938         0.150
met3     0.232         0.225         0.127         0.189
met4     0.232         0.213         0.127         0.182
met5     0.0121        0.174         0.00718       0.121
=======  ============  ============  ============  ============

The met5 row is the kit-rule value. The cuts take 9.49 ohm (``mcon``),
4.80 ohm (``via``), 3.56 ohm (``via2``) and 3.43 ohm (``via3``) at the
slow corner, within 3% of those values at the fast corner, and
``via4`` keeps the 0.38 ohm of the technology LEF. Placement estimates
use one wire RC for each direction. Signal nets take the fitted layers
weighted by the routed length of signal nets. Clock nets take the fitted
met3 values horizontally and the fitted met4 values vertically: the
global router keeps a clock net on the clock layers only when it drives
no register clock pin, and the clock-tree stage splits every leaf whose
pins spread or reach over 300 um, so the long clock wires lie on met3 and
met4 and the leaves left are short. The pair fitted on all clock nets
(still in the generated table, about 1.1 ohm/um at the slow corner) was
set by long met1 and met2 leaves, and read the trunk and branches at five
times their resistance (run cts_09). An earlier script used the kit's
rule values for met3 and met4, whose capacitance is under half the
fitted one, while the leaves still ran long on met1 and met2, and the
tree then gained about 2 ns of insertion between the clock-tree stage
and extraction (run route_06). The tree stage of cts_09 was first routed
and extracted in run route_12 (signoff_05), and every full run since has
used it.

On routed lengths the fitted values bring the capacitance of 79.3% of
the 16,035 nets over 20 fF within 10% of extraction at ss_100C_1v60, and
86.8% of 14,368 at ff_n40C_1v95, and the resistance of all of them. The
fitted resistance is about twice the rule value on each fitted layer,
so the met5 value is probably low by the same factor. The estimate before
routing still draws each net straight while the routes go round the
SRAMs, so the correlation targets are measured again on the next routed
run.

5 Stage margins
===============

Each stage up to the clock tree times the block against a setup margin,
so that the later stages have room. Placement and the clock tree add their
margin to the constraints' 0.375 ns uncertainty. Synthesis maps to the core
period less its margin with no uncertainty taken off, so its margin is
0.825 ns beyond the uncertainty. The margins are given in the following
table.

=============  ===========  ===========================================
Stage          Setup, ns    Applied as
=============  ===========  ===========================================
Synthesis      1.2          ABC delay target of 11.275 ns
Placement      0.6          Setup uncertainty of 0.975 ns, also read
                            by the floorplan
Clock tree     0.33         Setup uncertainty of 0.705 ns
Route, ECO     0            Constraints as written, on global-route
                            estimates and then extracted parasitics
=============  ===========  ===========================================

Hold is repaired to 0.1 ns after the clock tree, in the shift mode after
the clock tree, on the global routes and in the ECO round. The margins
must be refitted for each block, so that slack after the clock tree less
its margin is never more optimistic than extracted sign-off slack and at
most 0.5 ns more pessimistic. On Manatee-EVB the clock tree's margin was
0.25 ns in route_10 and route_12. It read 0.061 and 0.006 ns optimistic
at ff_n40C_1v95 and 0.391 and 0.254 ns pessimistic at ss_100C_1v60, so it
was refitted to 0.33 ns (Manatee-EVB design plan, section 13.3). Runs
route_13, route_14 and route_16 used it.

6 Stages
========

6.1 Stamps
----------

Each stage is a make target whose recipe runs the stage's tools with its
log in ``logs/`` of the flow folder (``build/flow`` unless ``FLOW_DIR`` is
set). Before it runs, make hashes the content of the stage's inputs (its
scripts, ``settings.tcl``, ``common.tcl``, the constraints, the RTL for
synthesis and the stamp of the stage before) with SHA-256 and compares the
first 16 hex digits with the stage's stamp. The stage reruns when they
differ or when its done marker is missing. The stamp is written only when
the stage succeeds, and since each stamp is an input of the next stage, a
change reaches all later stages.

The hash covers file content only. A new tool version, another
``PDK_ROOT`` with the same file content, or another thread count
(``FLOW_THREADS``, 8 unless set) does not rerun a stage, so a run that
changes one of them must start from a clean flow folder. Results repeat
exactly only at a fixed thread count.

6.2 Stages and checkpoints
--------------------------

The stages are given in the following table, in order. Each saves its
database in the flow folder under the name given.

==========  ===============================  =============================  =====================================
Target      Scripts                          Saves                          Does
==========  ===============================  =============================  =====================================
tech        ``make_tech.tcl``                ``tech/tech.tcl``, SRAM views  Technology set-up (section 2)
synth       ``synth.tcl``,                   ``synth.v``                    Yosys with ``read_slang``, kept
            ``cell_count.tcl``                                              modules, flops mapped for the scan
                                                                            swap, ABC for delay, tie cells
floorplan   ``floorplan.tcl``,               ``floorplan.odb``              Outline, SRAM rows, halos, soft
            ``scan_swap.tcl``                                               blockages, pins, scan flops, taps
pdn         ``pdn.tcl``                      ``pdn.odb``                    Rails, met4 and met5 straps, SRAM
                                                                            connections, supply pin check
place       ``place.tcl``,                   ``place_global.odb``,          Read data flops at the SRAMs, fenced
            ``scan_stitch.tcl``,             ``place.odb``                  global placement, scan stitch, port
            ``scan_check.tcl``                                              buffers, repair, register pull,
                                                                            repair, legalization
cts         ``cts.tcl``,                     ``cts_tree.odb``, ``cts.odb``  Gate clones, spine, hub and branch
            ``shift_hold.tcl``                                              buffers, stock trees below the taps,
                                                                            SRAM clock pins, pads, repair, then
                                                                            hold repair in the shift mode in its
                                                                            own session (``shift_hold.tcl``)
grt         ``global_route.tcl``             ``grt.odb``                    Global route (fails over 40 overflow),
                                                                            repair and antenna repair on the
                                                                            global routes
route       ``route.tcl``                    ``route.odb``, SPEF at slow    Decap and fill, detailed route on the
                                             and fast                       guides of ``grt.odb``, antenna rounds,
                                                                            extraction
eco1, eco   ``eco.tcl``                      ``eco1.odb``, ``eco.odb``,     Rounds of clock leaf driver
                                             SPEF at slow and fast          sizing, electrical, setup and hold
                                                                            repair, each on the extraction of
                                                                            the stage before, changed nets
                                                                            routed again, kept only if it gains
finish      ``finish.tcl``,                  ``final.odb``, ``final.def``,  Fill, final checks, GDS
            ``stream_gds.py``                ``final.v``, ``final.gds``
views       ``views.tcl``                    ``views/``                     Netlist, abstract LEF, Liberty and
                                                                            SPEF at three corners, SDC copies
==========  ===============================  =============================  =====================================

The placement, clock-tree, route and ECO stages write timing reports
under ``reports/`` of the flow folder. Each of them repairs and counts
setup with ``scan_en`` held low, as the functional mode holds it, and
repairs hold with it free, so that shift paths get hold repair; with
``scan_en`` free for setup too, paths from that port fall under the bound
of the clock crossing and stand as the worst setup path of the flow
(run ``eco_03``). ``make test`` runs the flow through
placement with the checks of CI, and ``make signoff`` runs it through
``views`` and then the sign-off command and the project's own checks.

6.3 Stage settings
------------------

The settings that shape each stage, beyond its margin, are given in the
following table.

=============  ==================================================================
Stage          Settings
=============  ==================================================================
Placement      Density 0.25, fences for global placement only, timing-driven
               and routability modes off, repair with gain buffering,
               800 um longest wire, 10% slew and capacitance margins. Each
               register with less than 0.25 ns of setup slack, at least
               2 ns to spare on its output and at least 100 um from the
               last gate of its input cone moves onto that gate, with the
               repeaters that carried the gate to it taken out, and
               electrical and setup repair run again (version 1.2)
Clock tree     Spine of two ``clkbuf_16`` stages on double-width, double-spaced
               met3 and met4 to a hub in channel A, a ``clkbuf_16`` branch for
               each region and for each leg of at most 12 gates within 800 um.
               A gate is cloned for each further group of its registers in
               another region or over 700 um away, and sized to
               ``sdlclkp_4`` above 64 registers. Builder clusters of 16 pins
               within 60 um, buffers at most 500 um apart. SRAM clock pins on
               a leaf within 150 um, otherwise on a ``clkbuf_8`` of their own.
               ``pclk`` enters through a ``clkbuf_16`` beside its pin. Leaves
               whose register clock pins spread or reach over 300 um split
               into groups of at most 150 um, each away from the driver under
               a ``clkbuf_8``. Pads at one for each 0.25 ns of lead, in passes
               down to leads of 0.15 ns, ``clk`` and ``pclk`` each against its
               own latest group. Repair with 10% slew and capacitance margins, 20 setup
               passes, hold to 0.1 ns, and shift-mode hold to 0.1 ns
Global route   Signals on met1 to met4, clock nets on met3 and met4,
               global-route capacity held back by 0.20 on met1, 0.15 on met2
               and 0.05 on met3, 40 congestion rounds. Repair with 10% slew
               and capacitance margins and two congestion rounds for each
               reroute, the same repair again on the global routes, then
               setup (five passes) and hold (0.1 ns) on the global routes,
               and antenna repair on them with a 30% ratio margin. Before
               each legalization, a repair buffer on a signal net more than
               50 um outside the box of the cells on its nets moves to the
               box's centre or, where that is over an SRAM, to the point of
               the box nearest to it
Route          The global routes of ``grt.odb``, with the same capacity.
               Decap and fill, the detailed router
               run to its own end, then up to three antenna rounds with a
               10% margin, each with an incremental reroute of 40
               congestion rounds and its own detailed route. After each
               antenna repair the new diodes are legalized again with every
               other cell held, since the repair does not keep the tie
               cells' padding (route_11 stopped on it, DPL-0033).
               The router writes its violations every fifth pass as well
               as at its end, and the stage saves the detailed routes
               before the antenna rounds (``route_detailed.odb``, read by
               no stage) for sessions that examine the rounds.
               The stage fails on any router violation, and leaves nets
               still over the antenna ratio to the ECO stage
ECO            Up to two rounds, the second (``eco``) on the first's
               (``eco1``) database and extraction. A round is skipped, with
               the database and extraction before it passed on, when setup,
               hold with its 0.1 ns margin, slew, capacitance and antennas
               all pass, or when its number is above ``ECO_ROUNDS`` (make
               variable, 1 by default, since the second round's result has
               no sign-off run yet). Otherwise the drivers of clock leaves
               whose register clock pins reach 0.2 ns of slew at ss are sized
               up (``clkbuf_16``, ``sdlclkp_4``, ``dlclkp_4``), the fill comes
               out, and each register at a setup miss with at least 2 ns to
               spare on its output and at least 100 um from the last gate of
               its input cone moves onto that gate, with the buffers that
               carried the gate to it and their diodes taken out and its
               clock pin on the nearest leaf of the same clock gate (or of
               the port); the nets whose driver moved get new names and a
               placement estimate. Then each signal net with a slew miss on the extraction gets a
               ``buf_12`` halfway between its driver and the centre of its
               loads (outside the banks' halos), or at the corner of the bank
               that the straight line between them crosses, where the way
               round is shortest; each further buffer at the same corner
               stands 15 um further out on its diagonal (version 1.4).
               Loads spread over more than 300 um are
               split at the median of the longer side, with a buffer for
               each half. Electrical repair with
               10% margins, setup repair of ten passes that may remove
               buffers, and hold repair to 0.1 ns on delay cells run on the
               extraction of the stage before, with placement estimates for the
               nets that the round adds or changes. After legalization of the
               new and resized cells alone, each changed net whose wire is
               longer than twice its pin span plus 100 um loses that wire,
               which it kept from the net that a buffer cut. The global
               router, opened incrementally on the input database's routes
               before the round's first edit, then routes again every net
               that the round touched, against the routes of the rest, with
               no capacity held back on any layer and 40 congestion
               iterations; should a net of two pins or more be left without
               a guide, the whole block is routed globally instead. The
               changed nets with guides over twice their pin span and 100 um
               are counted in the log. Then decap
               and fill, and a detailed route of up to 64 passes of the nets
               that the round changed and of every net with a met1 pin that
               reaches less than 0.2 um across a global-route cell edge
               (those stop a route on the saved database with DRT-1231); every
               other net keeps its wire. Nets with a non-default rule (the
               clock spine) are routed again whole before each detailed
               route, with their rule put back where the global router
               dropped it. A start that still stops with
               DRT-1231 is retried with the named nets unrouted, up to three
               times. Up to four antenna rounds follow, each routing again
               only the nets that gained a diode, with the diodes legalized
               again under the tie cells' padding. Violations left after
               them send the nets that the markers name back to the router,
               from their guides, up to twice (version 1.3). The round is
               dropped if it
               leaves a router violation or a net of two pins or more without
               a wire; otherwise it is kept only if, extracted, no class of
               violation is worse and one is better (setup that stays met
               counts as no worse), and else the result of the stage before
               is passed on
=============  ==================================================================

Timing-driven placement stays off because it repeats electrical repair
on the whole netlist at each reweighting, which took over 40 minutes on
Manatee-EVB. The fences are removed before repair and legalization,
because legalization keeps every other cell out of a fence and the cells
that settled inside one could not then be placed.

Slew and capacitance are repaired first on placement estimates inside an
incremental global route, which then routes every new and changed net at
once, and then again on the global routes, where the resizer reroutes
after each buffer. The placement estimate finds few of the misses: 15
where the global routes of the same layout show over 3,000 (run eco_01).
The second repair ran for about 45 minutes and took the slew misses at
ss of the extracted route-stage database from 3,085 to 584 (runs route_08
and cts_06, which also carried a clock-tree trial). The global routes, their repairs and their antenna repair are saved in
a stage of their own (``grt.odb``), so that a change to the fill or the
detailed route, or a run stopped during them, starts again from the
repaired global routes. The antenna repair stays with the global router
that made the routes: in route_21 it ran on routes read back from the
database, and the 4,480 nets that it touched lost 27% of their met3 and
39% of their met4 guides to met1 and met2. That detailed route began
at 147,322 violations where route_20's began at 98,876, and stood at
11,821 after 8 passes where route_20's stood at 193, so it was stopped.
The route stage saves its database and then fails when router
violations are left. In route_03 the router was still bounded at four
passes, which left 88,448, 59,909, 56,764 and 13,588 violations, and
antennas were repaired on the global routes only (435 nets left).

7 Block settings
================

``flow/settings.tcl`` holds the settings by stage. Some of them describe
Manatee-EVB and must be set afresh for another block, while the rest
belong to the flow and carry over. They are divided in the following
table.

==============  ======  ==========================================================================
Group           Owner   Settings and reason
==============  ======  ==========================================================================
Design          Block   ``design_top``, ``kept_modules``, ``ram_wrapper`` and ``ram_instance`` name
                        the block's modules and SRAM wrapper
Clock           Block   ``core_period_ns`` and ``setup_uncertainty_ns`` copy the block's
                        constraints
Outline         Block   ``core_utilization``, ``core_aspect`` and ``core_size_um`` hold the
                        outline from the first synthesis, fixed at RTL freeze
Banks           Block   ``ram_rows``, ``ram_row_orients``, ``ram_channel_um``, ``band_weights``
                        and ``east_strip_min_um`` set the bank rows and channels
Pins            Block   ``link_pin_layers``, ``east_pin_layer``, ``south_pin_layer`` and
                        ``west_pin_layer`` set the layer of each edge
Fences          Block   ``fence_density`` and ``fence_gap_um`` size the fences of the bands
Margins         Flow    ``synth_margin_ns``, ``place_margin_ns`` and ``cts_margin_ns`` are the
                        flow's method, with values refitted for each block (section 5)
Port model      Flow    ``abc_driver`` and ``abc_load_ff`` model the chip's drivers and loads
Kit             Flow    ``macro_halo_um``, ``route_cell_um`` and ``ram_top_offset_um`` follow
                        from the kit and the SRAM, and keep the SRAM pins out of blocked
                        global-route cells
Grid            Flow    ``rail_width_um``, ``strap4_width_um``, ``strap4_pitch_um``,
                        ``strap5_width_um`` and ``strap5_pitch_um`` set the supply grid
Method          Flow    ``place_density``, ``place_timing_driven``, ``place_routability``,
                        ``place_repair_timing``, ``min_routing_layer``, ``max_routing_layer``,
                        ``max_wire_length_um`` and ``clock_layer``
Run             Flow    ``threads``
==============  ======  ==========================================================================

The settings of the global-route and route stages stand in
``route_settings.tcl``, so that a change to them reruns those two stages
alone: ``route_layer_adjustments`` holds back global-route capacity on
each layer, set against the placement's congestion (section 6.3),
``route_incremental_iterations`` gives the congestion rounds of each
incremental reroute of the global-route stage, and ``route_antenna_rounds``
counts the rounds of antenna repair after the detailed route. The
congestion rounds of those rounds' reroutes (``route_antenna_iterations``,
40) stand in ``route.tcl``, so that a change to them reruns the route
stage alone. The ECO rounds' own settings stand in ``eco.tcl``, since every stage
reads the block settings: among them ``eco_route_layer_adjustments`` and
``eco_congestion_iterations`` for the rounds' global route, and
``eco_violation_retries`` (section 6.3).

The clock tree has no settings beyond ``cts_margin_ns`` and
``clock_layer``. Its limits (section 6.3) are written into ``cts.tcl``.
``core_margin_um``, ``fence_min_depth_um`` and ``ram_instance`` are set
but read by no script in this version. The core origin (15.64, 10.88 um)
is set in the floorplan script, where the site grid meets the met1 to met4
track grids.

Apart from ``settings.tcl``, four scripts are written for Manatee-EVB and
not for the flow: ``floorplan.tcl`` (bank rows and pin order),
``place.tcl`` (read data flops and fences by unit), ``cts.tcl`` (regions,
spine and hub from the bank rows and fences, and every limit of the
tree) and ``scan_stitch.tcl`` (chains in strips, and the place of the
``pclk`` group in one chain). Another block starts from them as examples. The other scripts,
the stage runner in the Makefile and ``flow/backend.mk`` carry over
unchanged.
