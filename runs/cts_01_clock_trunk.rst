..
   -------------------------------------------------------------------------
   cts_01_clock_trunk.rst  Scripted clock trunk against the stock tree
   -------------------------------------------------------------------------

=======================================
Run cts_01: clock trunk and region taps
=======================================

1 Purpose
=========

These runs built the clock tree on the placed database of run place_01
(``make cts``, 8 threads). They decided between the stock tree builder
and the scripted trunk of the plan, and set the number of trunk stages.

2 Stock tree
============

``clock_tree_synthesis`` on the whole of ``clk``, with the SRAM clock
pins on the net, took 28 s and gave the arrivals below at ss_100C_1v60.
The builder put the SRAMs and the 100 clock gates on a macro tree, and
then inserted 79 delay buffers to balance it against the registers.

.. code-block:: text

   1.202   network latency link[5].u_writer/_229_/CLK
   4.743   network latency u_config_regs/_12948_/CLK
   3.541   skew

The insertion and skew are both far outside the budgets, so the stock
builder was dropped for ``clk``. It still builds ``pclk``, which has 88
sinks.

3 Trunk
=======

``flow/cts.tcl`` places ``clkbuf_16`` stages from the pin along the
south strip and up the channel between banks 6 and 7 to a hub east of
bank 4, and from there one branch to each region (north strip, channel A,
beside the middle row, channel B with the south strip, east strip). The two
spine nets along the south strip carry a rule of twice the width and
spacing on met3 and met4 (route_01 gives the reason for the others).
The stock builder runs below the five taps and behind each of the 100
clock gates. The SRAM clock pins are taken off the net first and hung on
the nearest leaf of the register trees afterwards. Each link gate is
sized to ``sdlclkp_4`` and has its own driver at the hub, because its
tree reaches from the north strip to channel B. Every group below a load
of a tap, of the hub and of the link gates is then measured, and an early
group gets one ``clkbuf_16`` pad for each 0.25 ns that it leads the
latest.

The first trunk had eight spine stages and four per branch. A stage
costs about 0.27 ns at the slow corner almost regardless of its wire, so
the insertion came out at 4.1 to 5.5 ns. Three spine stages, one branch
stage to the channels near the hub and two to the north and east strips
brought it down by about 1.3 ns. The figures of the three versions are
given in the following table, before timing repair.

=============================  ===========  ===========  ===========
Figure, ss_100C_1v60           Stock        Trunk 8+4    Trunk 3+1/2
=============================  ===========  ===========  ===========
Insertion, earliest sink       1.20 ns      4.11 ns      3.17 ns
Insertion, mean                --           4.98 ns      3.62 ns
Insertion, latest sink         4.74 ns      5.49 ns      3.90 ns
Skew over registers and SRAMs  3.54 ns      1.38 ns      0.73 ns
SRAM clock pins                --           4.12-5.49    3.45-3.78
Port registers from the mean   --           --           0.36 ns
=============================  ===========  ===========  ===========

4 Result after repair
=====================

After the tree the SDC was read again with ``::clock_tree_built`` set,
so the port delays count from the mean arrival, and setup and hold were
repaired at both corners with 0.25 ns of setup margin and 0.1 ns of hold
margin. The stage took 166 s. The figures are given in the following
table.

===============================  ======================================
Figure                           Value
===============================  ======================================
Clock buffers from the builder   953, with 19 pads and 20 trunk stages
Insertion ``clk``                3.09 to 3.88 ns, mean 3.63 ns
Skew ``clk``                     0.79 ns
SRAM clock pins                  3.46 to 3.79 ns
Port registers from the mean     0.38 ns at most
Insertion ``pclk``               1.12 to 1.18 ns (0.06 ns skew)
Setup, slow corner               +0.085 ns with the 0.25 ns margin
Hold, both corners               +0.097 ns (margin 0.1 ns), 4 buffers
Design area                      2,965,723 um2, 49%
===============================  ======================================

Half of the skew is in the tails. The 1% to 99% spread of the register
arrivals is 0.42 ns, and the extremes are the writer of link 4 (early)
and the front end of link 5 (late), both inside the gated trees of the
links. The tree of link 5 spans about 3 mm, and six of its leaf inputs
see 0.76 ns of slew against the SDC's 0.75 ns. A buffer amid the loads
of those nets made link 5 later still (skew 0.97 ns), so it was taken
out again.

An earlier repair with five setup passes stopped at -0.142 ns (with the
margin) on the path from the compactor to ``u_read_control/_6653_``, and
inserted 509 hold buffers on that tree. Twenty passes met setup.

5 Not met or not checked
========================

The skew of 0.79 ns is over the 0.6 ns budget, and the insertion of
3.9 ns is over 3.5 ns. Cloning the link gates for each region, so that
no gated tree crosses a bank row, is the next step for both. The slew on
the six leaf inputs of link 5 and on ``link[4].u_bank/u_sram/din0[31]``
(0.84 ns) is still over the SDC's limit. All figures use placement
parasitics with the flow's layer RC, not extraction.
