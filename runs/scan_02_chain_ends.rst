..
   -------------------------------------------------------------------------
   scan_02_chain_ends.rst  Chain ends and the pclk group
   -------------------------------------------------------------------------

=========================================
Run scan_02: chain ends on clk registers
=========================================

1 Cause
=======

Sign-off run signoff_01 failed the crossings check because two chains
ended at their scan outputs on the wrong flops. Chain 2 ended on the
request synchronizer's second stage (``u_sync_request.stage[1]``), and
chain 1 on a ``pclk`` register (``u_apb_slave/request_wdata[1]``). The
second also gave ``scan_out[1]`` a functional output miss of -0.188 ns,
since that port is budgeted on ``clk``. The stitch had placed the ``pclk``
group at the end of the chain that held most of it.

2 Fix
=====

Each chain now opens and closes on the plain ``clk`` register nearest its
scan ports. The 88 ``pclk`` flops go as one run just before the last
register of one chain, with a lockup latch at each clock change
(``scan_lockup_1_0`` and ``scan_lockup_1_1``). The chain check fails a
chain that starts or ends on a register not clocked by ``clk`` or on a
synchronizer stage, and a clock group that forms more than one run or sits
in more than one chain. ``tests/cases/break_scan_ends.tcl`` breaks a placed
database in each of those ways, and ``make scan-check-fails`` requires the
check to fail on it.

3 Results
=========

The place stage was run on commits 3e810b7 and 11991cf (3 threads, from
clean copies). Both gave the same chains. The table gives each chain's
ends.

=====  ======  =======  ===================================  ===================================
Chain  Flops   Lockups  First register                       Last register
=====  ======  =======  ===================================  ===================================
0      2,612   0        ``link[6].u_reader/data_q[6]``       ``link[6].u_reader/data_q[9]``
1      2,612   2        ``link[5].u_reader/link_bad``        ``link[6].u_reader/hit_half``
2      2,612   0        ``link[6].u_reader/candidate_hits``  ``link[7].u_reader/candidate_hits``
3      2,612   0        ``u_hit_compactor/u_queue.store``    ``u_hit_compactor/u_queue.store``
=====  ======  =======  ===================================  ===================================

On placement estimates at the slow corner, ``scan_out[1]`` now has 5.733
ns of setup slack (3.220 ns before, on the ``pclk`` crossing), and in shift
mode the paths through both latches have at least 0.772 ns of hold. The
shift simulation on a netlist written from that placement passed all four
chains (2,676 bits each) and failed a broken chain 2.

4 Open
======

The check counts about 2,900 configuration registers as first
synchronizer stages, because they load APB data, so the stitch keeps them
away from chain ends. Sign-off has not yet judged the new chains.
