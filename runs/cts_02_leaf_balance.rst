..
   -------------------------------------------------------------------------
   cts_02_leaf_balance.rst  Clock trunk on the fenced placement
   -------------------------------------------------------------------------

==========================================
Run cts_02: trunk, gate legs and leaf pads
==========================================

1 Purpose
=========

These runs built the clock tree on the fenced placements of run place_03
(``FLOW_DIR=build/cts_dev openroad -exit -no_init flow/cts.tcl``, 8
threads), runs 1 to 8 on place_03e and run 9 on place_03g. The fences put
the clock sinks in the north band, channel A, the south band, the east
strip and the middle row's east end, so the regions, taps and trunk of
run cts_01 no longer matched them. The runs brought insertion and skew
inside the specification's limits.

2 Trunk and regions
===================

The regions now follow the fences. They are the north band, channel A,
the middle row's east end, channel B, the south band, and the east strip
split at the north row into the compactor and the link counters. The
spine has two ``clkbuf_16`` stages along the south band and up the
channel between banks 6 and 7 to a hub in channel A. Each region and
each leg below leaves the hub with a buffer of its own, and the south
band and channel B leave the spine on the way.

The stock builder moves the driver of every net that it is given to the
middle of the net's sinks. The first trees, built on the global placement
of an earlier fenced run, therefore left the hub driving every branch
wire (0.366 pF, 0.685 ns at the slow corner), so the trunk buffers are now
held ``FIRM`` while it runs. Its tree levels cost about 0.4 ns each at the
slow corner, and a region that holds clock gates gets one more level,
because the builder splits its registers from the gates. Every clock gate
therefore takes its clock from a leg of the trunk, with at most 12 gates
and 800 um to a leg, and gates of more than 64 registers are sized to
``sdlclkp_4``.

The link gates clocked trees of up to 1.7 mm, because the writers of the
middle and south rows sit apart from their front ends. A gate is now
cloned for every group of at least 8 registers that lies in another
region or more than 700 um away along the band. Run 9 made 18 clones:

.. code-block:: text

   cts: link\[4\].u_clock_gate.u_cell cloned for 140 registers
   cts: link\[7\].u_clock_gate.u_cell cloned for 47 registers
   cts: 122 clock gates with 18 clones, 113 moved to their loads

3 Balance
=========

Pads are inserted per leg, per branch and then for every net that drives
clock pins of ``clk``, against the latest of them. The last step runs on
the legalized placement, since legalization moved gates and buffers that
the builder had left on other cells by up to 0.3 ns. Three passes pad
leads of 0.25 ns or more at one pad for each 0.25 ns, and a fourth pads
leads of 0.15 ns or more. A pad that drives one input is a ``clkbuf_2``,
which costs about 0.21 ns there, as a ``clkbuf_16`` does. The pad nets
are named apart from the pad instances, which a SPEF of the database
needs.

.. code-block:: text

   cts: branches, 27 groups up to 3.301 ns, 58 pads
   cts: leaves, 1090 groups up to 3.220 ns, 747 pads
   cts: leaves, 1090 groups up to 3.220 ns, 641 pads

An SRAM clock pin within 150 um of a leaf hangs on the leaf's net. The
others get a ``clkbuf_8`` just outside the bank's halo, fed from the net
two levels above the nearest leaf, and are padded with the leaves. Fed
from the leaf's parent or from the region's tap instead, the pins came
out up to 0.3 ns late or spread over 0.8 ns.

4 Variants
==========

Each variant was run through repair on place_03e, and rows cts_02a to
cts_02i of the run table are runs 1 to 9. The figures of the following
table are the flow's own report at ss_100C_1v60 after repair,
with setup slack at the 0.25 ns margin. Variants 3, 4, 5 and 7 got worse
and were dropped.

===  =============================================  ========================  =====  ======
Run  Change                                         Insertion min/mean/max    Skew   Setup
===  =============================================  ========================  =====  ======
1    Regions, legs, clones, pads before legalizing  2.756 / 3.115 / 3.234     0.478  +0.176
2    Leaf pads on the legal placement               2.986 / 3.123 / 3.234     0.248  +0.054
3    Shorter legs, SRAM buffers off the leaf nets   3.046 / 3.220 / 3.526     0.480  +0.121
4    SRAM buffers fed from the region taps          2.749 / 3.161 / 3.558     0.809  +0.101
5    SRAM buffers fed two levels up                 3.004 / 3.246 / 3.559     0.555  +0.139
6    Fewer pads a pass, four passes                 3.005 / 3.227 / 3.406     0.401  +0.122
7    Clones at 500 um, second buffer on long legs   3.175 / 3.409 / 3.651     0.477  +0.128
8    SRAM pins near a leaf on the leaf's net        2.927 / 3.154 / 3.272     0.344  +0.146
===  =============================================  ========================  =====  ======

Run 2 met the limits but hung every SRAM pin on a leaf net, up to 700 um
away, which gave 0.168 ns of slew at five SRAM pins at the typical
corner. Run 9 is run 8's script on place_03g, which gives the north band
and channel A more height. It took 7 minutes 15 seconds.

5 Result
========

The figures of run 9 are given in the following table, next to those of
run cts_01. Arrivals are those of ``scripts/check_clock.tcl``, one corner
a session with placement parasitics, and slack comes from sessions of one
corner with the flow's constraints and the 0.25 ns setup margin.

==================================  =====================  ================================
Figure                              cts_01                 cts_02 (run 9)
==================================  =====================  ================================
Insertion ``clk``, ss_100C_1v60     3.09 to 3.88 ns        2.996 to 3.316 ns
Mean insertion, ss_100C_1v60        3.63 ns                3.177 ns
Skew ``clk``, ss_100C_1v60          0.79 ns                0.320 ns
Insertion ``clk``, ff_n40C_1v95     --                     1.161 to 1.353 ns
Skew ``clk``, ff_n40C_1v95          --                     0.192 ns
SRAM clock pins, ss_100C_1v60       3.46 to 3.79 ns        2.996 to 3.230 ns
SRAM clock pins, ff_n40C_1v95       --                     1.161 to 1.320 ns
Port registers from the mean        0.38 ns (slow)         0.134 ns slow, 0.066 ns fast
Skew ``pclk``, slow and fast        0.06 ns (slow)         0.073 and 0.047 ns
Setup slack, slow and fast          +0.085 ns              +0.211 and +4.260 ns
Hold slack, slow and fast           +0.097 ns              +0.432 and +0.097 ns
Hold buffers                        4                      443
Clock buffers from the builder      953                    1,288, and 874 load inverters
Trunk, leg and SRAM buffers         20                     37
Pads and gate clones                19 and 0               1,740 and 18
Design area                         2,965,723 um2, 49%     3,126,685 um2, 51%
==================================  =====================  ================================

Both sessions of the clock check passed:

.. code-block:: text

   PASS ss_100C_1v60 clk: skew 0.320 ns from link[2].u_bank/u_sram/clk0 to link[1].u_writer/write_data[2]$_DFFE_PP_/CLK against 0.60 ns
   PASS ss_100C_1v60 clk: 468 port registers within 0.134 ns of the mean 3.177 ns (farthest link[5].u_front_end/pin_word[16]$_DFF_P_/CLK at 3.043) against 0.40 ns
   PASS ff_n40C_1v95 clk: insertion 1.353 ns at u_cdc_handshake/u_sync_request.stage[0]$_DFF_PN0_/CLK against 3.50 ns

The flow's own report, which loads both corners and estimates clock wires
on met3 and met4 rather than met3 alone, gives 2.960 to 3.271 ns (mean
3.136 ns) and 0.310 ns of skew at the slow corner. The report now prints
each corner, and it stops with an error when a pin has no arrival at a
corner, as it did when asked for a corner that was not loaded.

6 Not met or not checked
========================

The mean insertion of 3.2 ns misses the aim of 3.0 ns, because every
group is padded up to the latest one. The latest is the compactor, whose
builder tree adds close to 2 ns below its branch buffer at the slow
corner.

Clock-pin slew at the typical corner was estimated in a separate session
with the typical Liberty and the slow corner's wire RC, and not by
sign-off. Every register clock pin stays within 0.140 ns, but two SRAM
clock pins that hang on leaf nets reach 0.185 ns (``link[6]``, clk1) and
0.154 ns (``link[5]``, clk1), against the bar of 0.150 ns, and the clock
pins of the gates on the longest legs reach 0.207 ns. The fast-corner
hold slack of +0.097 ns lies just under the 0.1 ns margin after the last
legalization. The gate clones add latches that the RTL does not have,
and no equivalence check has been run on them. The run used placement
parasitics only, and the leg and branch wires near the hub have not been
routed.
