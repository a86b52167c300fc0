..
   -------------------------------------------------------------------------
   synth_02_written_record.rst  Syntheses of the per-slot written record
   -------------------------------------------------------------------------

===============================================
Run synth_02: syntheses of the written record
===============================================

1 Purpose
=========

The RTL repair that replaced the warm restart on a slot gap with a record
of the slots written by each link (interface specification, sections 3.3
and 5.2) adds 256 bits to every ``bank_writer``. These runs of
``make synth`` measure what that does to the starting utilization on the
outline fixed at RTL freeze (core 2853.84 by 2137.92 um).

2 Result
========

Three syntheses were run with the same flow settings. The first is the RTL
before the repair, the second the first form of the record, in which each
bit compared both slot numbers in a priority loop, and the third the form
that is committed, in which both slot numbers are decoded by nibbles so
that each bit takes one set term and one keep term. The last row adds the
change to the compactor's output registers that keeps the cancel of
section 7.2 of the design plan out of their load enables, and the rows of
commits 803cc04, 7ecbcfe and e2415c0 the return owed at an event-builder
disable. Commit 7ecbcfe is the RTL of run route_18, and e2415c0 the RTL
at the end of these changes. The figures are given in the following table.

=====================  ======  ============  ===========  ===========
RTL                    Cells   Writer cells  Cell area    Starting
                                             (um2)        utilization
=====================  ======  ============  ===========  ===========
dc76783 (no record)    46,849  148           479,561      0.4517
11b2bba (loop)         60,653  1,694         577,098      0.4677
nibble decode          58,567  1,375         562,086      0.4652
with send timing       57,261  1,375         564,386      0.4656
803cc04                57,273  1,375         565,109      0.4657
7ecbcfe                57,202  1,375         564,908      0.4657
e2415c0                57,225  1,375         565,159      0.4657
=====================  ======  ============  ===========  ===========

The eight SRAMs take 2,276,308 um2 in every row. In the committed form a
writer holds 314 flops (256 of them the record), 564 ``o21ai`` gates for
the set and keep terms and about 100 ``mux4`` and ``mux2i`` cells that
select the bit of the read slot.

3 Observations
==============

The floorplan target is 0.45 +- 0.01, so 0.4657 misses it by 0.0057. The
band left 0.0083 (50,900 um2) above the unrepaired RTL. The 2,048 record
flops alone take 41,000 um2, a bit's update needs at least one gate
(2,048 gates of at least 3.75 um2, 7,700 um2) and the read selection of
eight 256-bit records about 15,000 um2, so no record held in flops fits
in the band. The banks cannot hold it instead, because their write port is
busy in both cycles of every crossing and their 32-bit words are full.
The outline stays as fixed at RTL freeze, and the miss is listed in
``signoff/pending`` under ``floorplan:utilization`` with this figure. The
floorplan check reports it as open and fails any figure above it.

4 Not checked
=============

The unrepaired and loop forms were synthesized only to measure them and
were not placed. The committed form was placed by the layout run of the
repaired RTL, whose record gives the placed figures.
