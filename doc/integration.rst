..
   -------------------------------------------------------------------------
   integration.rst  Integration notes of manatee_evb for the chip
   -------------------------------------------------------------------------

=====================================
Manatee-EVB integration notes
=====================================

1 Block
=======

Manatee-EVB is the link error-recovery and reorder unit of the hadron
calorimeter back end. One copy takes 8 front-end links of 48 bits at
80.16 MHz, holds one 512x32 SRAM bank per link and sends the surviving
hits on a 64-bit valid/ready stream, with a 25 MHz APB port for its
registers. The back-end ASIC carries five copies for its 40 links. The
block is one flat level, ``manatee_evb``, built on sky130hd with the
high-density library only. What the ports and registers do is given in
the Manatee-EVB interface specification.

The block is not signed off. Each figure below names the run that gave
it. Layout figures come from run route_03 and its sign-off run
signoff_01, which gave SIGNOFF FAIL, and they will be replaced by those of
a later run. Where a figure misses its target, both are given.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at RTL freeze. It is given in the following table.

=================  =========================  ===================
Item               Size, um                   Origin, um
=================  =========================  ===================
Die                2885.12 x 2159.68          0, 0
Core               2853.84 x 2137.92          15.64, 10.88
=================  =========================  ===================

The eight banks stand in three rows of 3, 2 and 3 from the west core
edge, with the compactor and the output stage in an east strip about
625 um wide. The ring between core and die holds the pins and the supply
strap ends and no cells.

2.2 Signal pins
---------------

Each signal pin sits on the die edge and reaches 1 um into the block
(1.2 um on met4). The pin groups are listed in the following table, as
measured on the abstract of route_03.

==========  =====  =================  =========  ===================  ==========================================
Group       Edge   Layer              Pitch, um  Span, um             Ports, in order
==========  =====  =================  =========  ===================  ==========================================
Links       north  met2 (even bits),  7.43       x 19.55 to 2865.34   ``link_data[0]`` to ``link_data[383]``,
                   met4 (odd bits)                                    west to east
Output      east   met3               8          y 708.22 to 1228.42  ``out_data[0]`` to ``out_data[63]``,
                                                                      ``out_valid``, ``out_ready``, south to
                                                                      north
Clock       west   met3               --         y 15.98              ``clk``
Control     south  met2               10         x 967.61 to 1907.39  ``rst_n``, ``bc0``, ``scan_mode``,
                                                                      ``scan_en``, ``scan_in``, ``scan_out``,
                                                                      ``pclk``, ``presetn``, ``psel``,
                                                                      ``penable``, ``pwrite``, ``paddr``,
                                                                      ``pwdata``, ``prdata``, ``pready``,
                                                                      ``pslverr``, west to east, buses low
                                                                      bit first
==========  =====  =================  =========  ===================  ==========================================

Link k occupies ``link_data[48k+47:48k]``, so the links follow each other
in link order on the north edge, each over about 357 um. The span of each
link is given in the following table, which the chip's link routing from
the front-end receivers should follow.

====  ===================  =========================
Link  Bits                 Pin centres, x um
====  ===================  =========================
0     0 to 47              19.55 to 368.46
1     48 to 95             376.05 to 725.42
2     96 to 143            733.01 to 1082.38
3     144 to 191           1089.51 to 1438.42
4     192 to 239           1446.47 to 1795.38
5     240 to 287           1802.97 to 2152.34
6     288 to 335           2159.93 to 2509.30
7     336 to 383           2516.43 to 2865.34
====  ===================  =========================

The output pins are centred on the middle bank row, where the compactor
sits.

3 Supply
========

3.1 Grid and pins
-----------------

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.80 V nominal.
Its grid is given in the following table.

=======  ==========  ==========  =============================================
Layer    Width, um   Pitch, um   Use
=======  ==========  ==========  =============================================
met1     0.48        row         Cell rails
met4     1.6         100         Straps north-south, ``VPWR`` and ``VGND``
                                 50 um apart, joined to the SRAM rings
met5     3.2         60          Straps east-west, ``VPWR`` and ``VGND``
                                 30 um apart, crossing each SRAM
=======  ==========  ==========  =============================================

The supply pins are the met5 strap ends on the west and east edges, 3.2 um
wide and 1.6 um deep. There are 35 ``VPWR`` ends on each edge, centred at
y = 70.88 + 60n um (n = 0 to 34), and 36 ``VGND`` ends on each edge,
centred at y = 40.88 + 60n um (n = 0 to 35). The chip grid must join the
block at these ends on both edges, because sign-off fed the grid there
and the block has no other way in.

3.2 IR drop
-----------

The block takes 3% of the supply (54 mV) per rail for the static drop
inside it. The drop of the chip grid up to the strap ends adds to it and
must be budgeted by the chip. Sign-off in run signoff_01 measured the
static drop with ideal supplies on the 70 ``VPWR`` and 72 ``VGND`` pin
shapes, on the power of the workload run (section 9). The result is given
in the following table.

======  ===========  ===========  ============
Rail    Drop         Limit        Run
======  ===========  ===========  ============
VPWR    8.40 mV      54 mV (3%)   signoff_01
        (0.466%)
VGND    8.48 mV      54 mV (3%)   signoff_01
        (0.471%)
======  ===========  ===========  ============

The mean supply current on that run is about 73 mA (131.7 mW at 1.80 V),
about 1 mA for each strap end.

4 Clocks
========

4.1 Entry
---------

The core clock ``clk`` enters on met3 at the south end of the west edge
(y = 15.98 um), at the south-west corner where the chip's spine ends.
``pclk`` enters on met2 on the south edge with the APB pins.

The flow builds the clock tree of run cts_02, which route_03 also used.
A spine of two ``clkbuf_16`` stages on double-width, double-spaced met3
and met4 runs from the ``clk`` pin east along the south band and north up
the channel between banks 6 and 7 to a hub in channel A. Each placement
region and each leg of at most 12 clock gates within 800 um is driven by
a ``clkbuf_16`` of its own, at the hub or, for the south band and
channel B, at the spine. The stock tree builder of OpenROAD builds the
trees below these taps and below each clock gate, and the ``pclk`` tree
from its pin. A clock gate whose registers lie apart is cloned, so that
no gated tree crosses a bank row. An SRAM clock pin hangs on a leaf
within 150 um or gets a ``clkbuf_8`` of its own beside the bank. Sinks
that arrive early are then padded with ``clkbuf_2`` and ``clkbuf_8``
stages up to the latest.

The clock pins present the loads in the following table, taken from the
block's Liberty models of route_03.

=======  ============  ==============  ============
Pin      Slow, fF      Typical, fF     Fast, fF
=======  ============  ==============  ============
clk      10.7          10.5            10.4
pclk     362.0         340.0           310.7
=======  ============  ==============  ============

The ``clk`` pin drives the first spine buffer, which stands beside it.
``pclk`` loads the chip's driver with about 0.36 pF, which the chip's
``pclk`` driver must be sized for. Run route_03 built the same tree on
the earlier netlist, and the loads of the current netlist stay to be
measured.

4.2 Insertion delay
-------------------

The specification allows at most 3.5 ns of insertion from the ``clk`` pin
and 0.6 ns of skew over every register and SRAM clock pin at ss_100C_1v60,
and the chip balances the neighbouring blocks to that figure. The tree met
it on placement estimates (2.960 to 3.271 ns and 0.310 ns of skew in
route_03), but the extracted figures miss it. The insertion from the
``clk`` pin after extraction is given in the following table. The model
columns are the clock tree paths of the block's Liberty models (rising
edge, no derate), and the check columns are the project's clock check with
the 5% late derate of sign-off. All of these figures are for the earlier
netlist of route_03. The flow now builds the same tree on the current
netlist, and its extracted figures are not yet known.

=============  ================  ==================  =============  ===========
Corner         Model, ns         Check, ns           Skew, ns       Run
               (route_03)        (signoff_01)        (signoff_01)
=============  ================  ==================  =============  ===========
ss_100C_1v60   3.486 to 4.577    3.660 to 4.806      1.146          route_03,
                                 (mean 4.348)                       signoff_01
tt_025C_1v80   1.924 to 2.603    not measured        not measured   route_03
ff_n40C_1v95   1.265 to 1.701    1.329 to 1.786      0.457          route_03,
                                 (mean 1.595)                       signoff_01
=============  ================  ==================  =============  ===========

At ss_100C_1v60 the sixteen SRAM clock pins see 3.723 to 4.790 ns and
the insertion misses 3.5 ns by 1.306 ns, and the skew misses 0.6 ns. The
chip should therefore time the block with its Liberty models, which carry
these figures, rather than with the 3.5 ns target, until a run that meets
it replaces them. The cause is the length of the leaf and branch wires
round the banks, which placement estimates read at about 0.37 of their
extracted capacitance.

``pclk`` sees 3.381 to 3.637 ns at ss_100C_1v60 and 1.166 to 1.264 ns at
ff_n40C_1v95 (check, signoff_01). Since ``clk`` and ``pclk`` are
asynchronous, the chip needs no balance between them.

The clock slew at the clock pins was 280.9 ps at tt_025C_1v80 on 179 of
10,449 pins, against a limit of 150 ps (signoff_01).

A tree built by structure was tried and dropped (run cts_03). Its
equal-length ``clkinv_16`` legs from a hub on the south band gave
0.640 ns of skew at ss_100C_1v60 and one clock pin over 150 ps at
tt_025C_1v80 on placement estimates, but its 36 legs overflowed global
routing. With the wide rule on the legs, route_04a started at 130,776
overflows and still had 59,095 after 19 of 40 rounds. With the wide rule
on the trunk and hub splitters only, route_04c had 219 after 26 rounds
and rising. Both runs were stopped.

5 Port timing
=============

5.1 Budgets
-----------

Input and output delays are counted from the mean arrival of the clock at
the block's port registers, which is the clock edge at the pin plus the
mean insertion of section 4.2. Each input is driven as by
``sky130_fd_sc_hd__buf_4`` and each output is loaded with 10 fF. Setup
uncertainty is 0.375 ns and hold uncertainty 0.05 ns, with 5% OCV on cells
and wires. The minimum delay is 0 ns on all ports. The maximum delays of
each mode are given in the following table.

=========================================================  ========  =========  =========  ==========
Ports                                                      Func in,  Func out,  Shift in,  Shift out,
                                                           ns        ns         ns         ns
=========================================================  ========  =========  =========  ==========
``link_data``, ``bc0``                                     5.6       --         5.6        --
``out_ready``                                              6.2       --         6.2        --
``out_data``, ``out_valid``                                --        5.0        --         5.0
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``   16.0      --         16.0       --
``prdata``, ``pready``, ``pslverr``                        --        16.0       --         16.0
``scan_in``                                                5.6       --         16.0       --
``scan_out``                                               --        5.0        --         16.0
=========================================================  ========  =========  =========  ==========

In the functional mode ``clk`` has a period of 12.475 ns and ``pclk`` of
40 ns, and the two are asynchronous. In the shift mode both clocks come
from the tester at 40 ns with one waveform. ``scan_mode`` and ``scan_en``
are static in each mode (section 7). ``rst_n`` and ``presetn`` are
asynchronous.

5.2 Port registers
------------------

Sign-off holds each port register within 0.5 ns of the mean arrival of
its clock. The figures of signoff_01 are given in the following table.

=============  =======================  ===========================  ========
Corner         ``clk``, 475 registers   ``pclk``, 79 registers       Limit
=============  =======================  ===========================  ========
ss_100C_1v60   0.578 ns, 2 over         0.124 ns                     0.5 ns
tt_025C_1v80   0.332 ns                 0.074 ns                     0.5 ns
ff_n40C_1v95   0.217 ns                 0.049 ns                     0.5 ns
=============  =======================  ===========================  ========

The worst register over the limit at ss_100C_1v60 is a pedestal register
of link 7, which counts as a port register because it is the first flop
of chain 2 and ``scan_in[2]`` reaches it. The port budgets themselves
hold in both modes apart from ``scan_out[1]``, which misses its 5.0 ns in
the functional mode by 0.188 ns because chain 1 ends on a ``pclk``
register. Every chain now starts and ends on a plain ``clk`` register
(section 7.2), and on placement estimates ``scan_out[1]`` then has
5.733 ns of setup slack at the slow corner (scan_02).

6 Resets
========

Each clock domain has an active-low reset, asserted asynchronously
and released through a two-stage synchronizer in that domain. The resets
are given in the following table.

===========  ==========  ===========  ==============================================
Reset        Domain      Minimum low  Release
===========  ==========  ===========  ==============================================
``rst_n``    ``clk``     160 ns       Through the core reset synchronizer
``presetn``  ``pclk``    160 ns       Through the APB reset synchronizer
===========  ==========  ===========  ==============================================

Both clocks must run while either reset is low. The 160 ns are four
``pclk`` periods, which the APB side needs to see a core reset and clear
its handshake (Manatee-EVB design plan, section 8.3). The resets may be
applied in any order, together or alone, and a reset of one domain alone
leaves the other running as the Manatee-EVB interface specification,
section 7, states. The core is ready for APB accesses within 8 ``pclk``
cycles of the later release, and an access before that completes with
``pslverr`` and has no effect. After ``rst_n`` is released, the block
ignores link words and reads and writes no bank until the first ``bc0``,
so the chip must send ``bc0`` after each core reset.

In the shift mode ``scan_mode`` bypasses both synchronizers, so the
resets reach their registers directly. Sign-off of signoff_01 read
-2.170 ns of recovery slack on that path in the shift mode, against a
bound of one core period. The shift constraints have since bounded the
resets at one shift period (40 ns), since the tester holds them for a
whole cycle.

7 Scan
======

7.1 Modes
---------

The block is full scan, and its clock gates take ``scan_en`` as their test
enable. The two modes are given in the following table.

=======  ===============  =============  =============================================
Mode     ``scan_mode``    ``scan_en``    Clocks
=======  ===============  =============  =============================================
func     0                0              ``clk`` 12.475 ns, ``pclk`` 40 ns, asynchronous
shift    1                1              Both 40 ns from the tester, one waveform
=======  ===============  =============  =============================================

Capture cycles (``scan_mode`` 1, ``scan_en`` 0) are not timed as a mode of
their own in this release.

7.2 Chains
----------

Four chains are stitched by location after global placement, in strips
from west to east. Each chain opens on the plain ``clk`` register nearest
its ``scan_in`` pin and closes on the one nearest its ``scan_out`` pin,
never on a ``pclk`` register or a synchronizer stage. The 88 ``pclk``
flops form one run in chain 1, just before its last register, with a
lockup latch at each change of clock, so chain 1 holds two latches. The
chains are given in the following table, from the chain list of run
scan_02.

=====  ===============  ================  =======  ========
Chain  Input            Output            Flops    Lockups
=====  ===============  ================  =======  ========
0      ``scan_in[0]``   ``scan_out[0]``   2,612    0
1      ``scan_in[1]``   ``scan_out[1]``   2,612    2
2      ``scan_in[2]``   ``scan_out[2]``   2,612    0
3      ``scan_in[3]``   ``scan_out[3]``   2,612    0
=====  ===============  ================  =======  ========

The project's shift simulation shifted 2,676 bits through each chain and
passed all four, on the final netlist of route_03 with the earlier chains
(signoff_01) and on a netlist written from the placement of scan_02. In
shift mode the paths through both latches have at least 0.772 ns of hold
on placement estimates (scan_02). Sign-off has not yet judged the new
chains, and the tester patterns must be taken from the chain list of the
release run, not of route_03 or scan_02.

8 Blockages and keep-outs
=========================

Signals inside the block use met1 to met4, and met5 carries only the
supply straps. The abstract LEF marks the whole block as obstructed on
li1 and met1 to met5, so the chip routes nothing over it. The flow places
nothing outside the die boundary and sets no keep-out there.

Inside the block each SRAM has a 10 um halo for placement and for the
grid, and soft placement blockages fill the 90 um gaps between the banks
of a row, which carry the wires between the bands. The SRAMs block met1
to met4, so the signals between the bands run round them.

9 Power
=======

Sign-off measured the power of the sustained workload run of the testbench
(Poisson hits of mean 4 per crossing, ``out_ready`` high, 108.7 us
simulated) in the functional mode at tt_025C_1v80, with activity on all
224,761 pins. The result of signoff_01 is given in the following table.

=======================  ===========
Part                     Power, mW
=======================  ===========
Clock network            32.6
Sequential cells         26.2
Combinational cells      32.7
SRAMs (8)                40.2
Total                    131.7
=======================  ===========

Of the total, 84.9 mW is internal, 42.2 mW switching and 0.14 mW
leakage, and the remaining 4.5 mW is the SRAM power that the sign-off
configuration adds (section 10). The activity comes from a simulation
without cell delays, so glitch power is left out.

10 Estimates from the SRAM model
================================

The SRAM has a Liberty view at typical only, so the figures that rest on
it are estimates. They are:

- The SRAM power, counted as 5 mW per SRAM (4.44 mW from its Liberty at
  80.16 MHz and 0.56 mW added by the sign-off configuration). It gives
  40.2 mW of the total and enters the IR drop of section 3.2.
- The SRAM read path, which has half a period less the skew at the macro
  and carries a 10% derate on the SRAM delays.
- The SRAM arcs inside the block's slow and fast Liberty models, which use
  the typical view at those corners.
- The 27.6 fF load limit of ``dout1``, against which bank 4 reads 94.9 fF
  at ff_n40C_1v95 (signoff_01).

11 Views
========

``make views`` runs the flow through the finish stage and writes the
hand-off views from the final database into ``views/`` of the flow folder,
one corner at a time. They are listed in the following table. The GDS is
written by the finish stage (``make finish``) beside the final database,
with the kit's cell and SRAM layouts streamed in.

===============================  ===================================================
View                             Contents
===============================  ===================================================
``manatee_evb.v``                Gate netlist of the final database
``manatee_evb.lef``              Abstract with pins and whole-block obstructions
``manatee_evb.slow.lib``         Timing model at ss_100C_1v60 (``manatee_evb_slow``)
``manatee_evb.typical.lib``      Timing model at tt_025C_1v80 (``manatee_evb_typical``)
``manatee_evb.fast.lib``         Timing model at ff_n40C_1v95 (``manatee_evb_fast``)
``manatee_evb.CORNER.spef``      Extracted parasitics for each of the three corners
                                 (kit rules max, nom and min)
``manatee_evb_func.sdc``         Constraints of the functional mode
``manatee_evb_shift.sdc``        Constraints of the shift mode
===============================  ===================================================

The timing models are written with ideal drive on the inputs, because the
chip adds its driver. Note that the SDC files read SDC procedures of
the installed sign-off command for ``at_mean_arrival``, so they load only
where that command is installed.

12 Open items
=============

The misses that bear on integration are the following, each listed with
its figure in the pending list of the sign-off configuration.

- Setup at ss_100C_1v60 is -6.704 ns on 745 endpoints, and hold is
  -0.147 ns at tt_025C_1v80 and -0.120 ns at ff_n40C_1v95 (signoff_01).
- Insertion and skew exceed 3.5 ns and 0.6 ns after extraction in
  signoff_01, and the tree has not been extracted on the current netlist
  (section 4.2).
- Detailed routing left 13,588 violations and 435 antenna nets, and DRC
  and LVS fail (route_03, signoff_01), so the GDS of route_03 is not fit
  for chip assembly.
- Sign-off has not yet judged the scan chains as now stitched, with
  their ends on plain ``clk`` registers (section 7.2).
