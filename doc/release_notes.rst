..
   -------------------------------------------------------------------------
   release_notes.rst  Release notes of manatee_evb
   -------------------------------------------------------------------------

=====================================
Manatee-EVB release notes
=====================================

1 Release 1.0
=============

Release 1.0 is the first hand-off of the block ``manatee_evb`` to chip
integration and to the owners of the chip's other blocks. It is tagged
``v1.0`` in the repository. Its layout and figures come from run route_14:
``make signoff`` from a clean clone of commit 64a32c5, with every stage
run by ``make`` in that clone, and the sign-off run signoff_07 that judged
its final database. The commits after 64a32c5 up to the tag change
records and documents only.

**The block is not signed off.** The machine's ``signoff`` command gave
SIGNOFF OPEN on signoff_07, with 26 checks passed and the misses of
section 3 open. The layout is routed, DRC and LVS clean and free of
antenna violations, so its GDS serves trial assembly of the chip, but it
is not a sign-off hand-off.

2 Contents
==========

The repository holds the RTL, the testbench, the constraints, the flow and
its checks, and the records of each run. The hand-off views are not
committed: ``make views`` builds them from a clean checkout, from the same
final database that ``make signoff`` judges, into ``views/`` of the flow
folder. They are given in the following table. The Manatee-EVB
integration notes, section 11, describe each.

==================================  =====================================================
View                                Contents
==================================  =====================================================
``final.gds``                       Layout with the kit's cell and SRAM layouts, in the
                                    flow folder itself
``manatee_evb.lef``                 Abstract with signal pins on their edges and layers,
                                    and the met5 supply pins
``manatee_evb.slow.lib``,           Timing models at ss_100C_1v60, tt_025C_1v80 and
``manatee_evb.typical.lib``,        ff_n40C_1v95, each written in a session of its own
``manatee_evb.fast.lib``
``manatee_evb.v``                   Final netlist
``manatee_evb.slow.spef``,          Extracted parasitics at the three corners
``manatee_evb.typical.spef``,
``manatee_evb.fast.spef``
``manatee_evb_func.sdc``,           Constraints of the two modes
``manatee_evb_shift.sdc``
==================================  =====================================================

The CI test (``make test``, run by ``.ci/run`` with an empty HOME)
passed 3 of 3 steps in 963 s on a clean clone of commit 83220c5, within
the aim of 20 minutes. That commit differs from the tag only in the ECO
script, which CI does not run, and in documents and records.

3 Status
========

The figures of ``signoff_07`` and of the project's own checks in the same
run are given in the following table, against the specification's
targets.

=====================================  ==========================================
Target                                 Release 1.0 (``signoff_07``)
=====================================  ==========================================
Setup at ss_100C_1v60, 12.475 ns       -0.159 ns on 6 endpoints (missed)
Hold, every corner, both modes         met, least 0.101 ns at ff_n40C_1v95
Slew 0.75 ns, every corner             98 pins over at ss, 11 at tt, 1 at ff,
                                       worst 1.760 ns (missed)
Capacitance and fanout                 met at every corner
Port registers, sign-off's 0.5 ns      0.365 ns at ss, met
Clock-pin slew at tt, 150 ps           145.4 ps, met
``clk`` insertion, 3.5 ns              5.193 to 6.171 ns at ss (missed),
                                       1.880 to 2.220 ns at ff
``clk`` skew, 0.6 ns                   0.978 ns at ss (missed), 0.340 ns at ff
Routing, antennas, DRC, LVS            clean
Static IR drop, 3%                     0.54%
Power on the workload                  151.02 mW (SRAM share an estimate)
Scan shift, four chains                all pass on the final netlist
Four-state reset check                 passes on both netlists
Pre-route RC, 90% of nets within 10%   38.6% at ss, 37.6% at ff (missed)
Slack after the tree, 0.5 ns           0.575 ns pessimistic at ss (missed),
                                       0.105 ns at ff
=====================================  ==========================================

The misses and their causes are the following.

- Setup. Four of the five reported endpoints lie in the compactor's
  queue behind one net that kept the wire of the longer net that an ECO
  buffer cut (1,950 um over pins 131 um apart). The fifth is the register
  file's ``word_count[28]``.
- Slew. The misses lie on 23 nets, most of them behind or before the
  ECO's long-wire buffers, whose wires run three to four times their
  span round the banks and through the 90 um channels between them.
  Five attempts in the ECO have not closed it.
- Clock insertion and skew. Branches of 1 to 2 mm from the hub route up
  to twice their Steiner length round the banks. Nine trees have missed
  the insertion target.
- Correlation. Per-layer R and C cannot bring 90% of this block's nets
  within 10% of extraction, and the ECO's register pull gains slack after
  the tree stage that the stage margin cannot foresee.

The release bars (``signoff run signoff/manatee_evb.toml --release``) were
run on the same final database in the clone of commit 64a32c5. They gave
SIGNOFF FAIL with 27 checks passed. Slack and electrical fail, because
the release bars allow no item to stay open on the pending list, and the
record check passes against the figures of ``signoff_07``. The checks of
lock, frozen, rebuilt, levels and faults do not apply to this block.

The chip can take the block's timing from its Liberty models and SPEF,
which carry the slow-corner setup miss, and should budget the clock
insertion of the integration notes, section 4, rather than the
specification's 3.5 ns.

4 Flow
======

Flow version 1.0 is the flow inputs of commit 2e1db25, unchanged up to
64a32c5, with the tools given in the Manatee-EVB implementation flow,
section 1. It is the baseline for the chip's other blocks; that document
describes its technology set-up, cell lists, layer RC, stage margins,
stages and the settings that belong to this block.

5 Known limitations
===================

- The SRAM has a Liberty view at typical only, so the SRAM's timing at
  the slow and fast corners, its power and the figures that rest on them
  are estimates (integration notes, section 10).
- Capture cycles of the scan test (``scan_mode`` 1, ``scan_en`` 0) are not
  timed as a mode of their own.
- The SDC files read SDC procedures of the installed sign-off command and
  load only where it is installed.
- The scan chains are stitched by location, so tester patterns must be
  taken from the chain list of this run.
- Release 1.0 carries four faults that are seen at its ports, each
  repaired in the RTL after the release (design review rows R1 to R4).
  A link late for some crossings and then on time again is read stale
  for about 256 crossings, with its late frames. A train of dense
  crossings can be truncated below ``LAG_LIMIT``. ``FRAME_ERR`` can count
  a framing error in the crossing after a lock loss, and ``STATUS`` can
  show the lag one above the highest lag. The repaired RTL is not
  released: its first finished layout, run route_25, has no ECO round,
  and its sign-off run signoff_09 fails on setup at ss (-0.951 ns), two
  antenna nets, one clock pin's slew at tt, and slew and capacitance at
  every corner.
