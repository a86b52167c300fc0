..
   -------------------------------------------------------------------------
   route_27_incremental_eco.rst  ECO round with an incremental global route
   -------------------------------------------------------------------------

=========================================================================
Run route_27: the ECO round with an incremental global route
=========================================================================

1 Purpose
=========

Finish the ECO round of trial eco_18 (record route_26, section 4), in
which the global router opens incrementally on the route stage's routes
before the round's first edit and routes again only the nets that the
round touched, and judge its layout with the full sign-off run. The
round's global route of the whole block had sent 55 changed nets on
detours and read -2.645 ns on extraction, so the stage dropped the round
on route_25 and route_26, and every miss of ``signoff_10`` stood behind
the dropped round.

2 Run
=====

The clone of commit 80588b6 that built route_26's route stage, with the
incremental route in ``flow/eco.tcl`` (the code of commit 768b761; the
comments of the run's copy were those of 80588b6, and a comment-stripped
diff of the two files is empty):

- ``FLOW_THREADS=8 make eco1 JOBS=8`` (``ECO_ROUNDS=2``), 02:03 to 04:25
  UTC. Every stage before it reported its inputs unchanged.
- A copy of that clone, in which ``build/flow/eco_rounds.setting`` was
  set to 1 and ``eco1.stamp`` was written with the hash that the stage
  runner computes for the same inputs with that setting. Round 1 reads
  the setting only to decide whether it runs, so a run from an empty
  build folder with ``ECO_ROUNDS=1`` runs the same round; this one was
  not run from empty. Then ``FLOW_THREADS=6 make signoff JOBS=6
  ECO_ROUNDS=1`` from 04:31: round 2 passed eco1 on, then finish, the
  views, the full sign-off run and the project's own checks.
- In the first clone, round 2 (``make eco ECO_ROUNDS=2``, 8 threads)
  from 04:31, on round 1's database and extraction (section 7).

3 ECO round 1
=============

From ``eco1.log``, with the lists of nets and cells cut off:

.. code-block:: text

   eco: before, setup -0.951 ns with scan_en low, hold 0.033 ns, 582 slew and capacitance violations, 2 antenna violations
   eco: 5 clock leaves with pins at 0.2 ns or more at the slow corner, 2 drivers sized up
   eco: pull: 0 of 6 failing endpoints moved to their input cones
   eco: 35 nets with loads over 300 um apart split in two
   eco: 118 signal nets with a slew miss, 133 buffers added, 108 at a bank corner
   eco: after the long wires, antennas not counted, setup -0.740 ns with scan_en low, hold 0.033 ns, 158 slew and capacitance violations
   eco: after repair on the estimate, antennas not counted, setup 0.018 ns with scan_en low, hold 0.101 ns, 88 slew and capacitance violations
   eco: 493 cells added, resized or moved
   eco: 0 nets of two pins or more without a guide after the incremental route
   eco: 20 of 895 changed nets with guides over twice their pin span and 100 um, 18646 um beyond their spans
   eco: detailed route violations 0, antenna violations 43
   eco: antenna round 1, 0 violations, 4 antenna violations
   eco: antenna round 2, 0 violations, 1 antenna violations
   eco: antenna round 3, 0 violations, 0 antenna violations
   eco: after, setup -0.735 ns with scan_en low, hold 0.095 ns, 143 slew and capacitance violations, 0 antenna violations
   eco: the round is kept

The detailed route took 14 passes to reach zero violations, and each
antenna round about 25 minutes. Every class of violation gained or held,
so the round was kept: setup -0.951 to -0.735 ns, hold 0.033 to
0.095 ns, slew and capacitance 582 to 143, antennas 2 to 0.

4 Sign-off (signoff_11)
=======================

The full sign-off run (``signoff run --record``, 6 jobs, version 1.6d)
of the ``make signoff`` above, 3,867 s:

.. code-block:: text

   slack        fail setup/func/ss_100C_1v60: -0.73531 ns, u_bunch_counter/phase$_DFFE_PN0P_/Q to
                link[5].u_writer/expected_slot[4]$_DFFE_PP_/D; 10 of 26229 endpoints miss, by 2.745 ns in all
   electrical   7 of 19 items pass; slew over at ss, tt, ff in both modes on 142, 33 and 17 pins
                (worst link[7].u_bank/u_sram/addr0[2] 2.443, 1.63 and 1.123 ns);
                capacitance over on 1 pin at each corner in both modes
                (link[3].u_bank/u_sram/dout1[31] 48.76 fF at ss against 27.56 fF); fanout passes
   pass         design, size, structure, equiv, crossings, antenna, grid, placement, macros,
                parasitics, corners, coverage, bench, constrained, exceptions, clocks, sdc, power,
                lvs, routing, gatesim, ir, rtl, mutants, drc, goals
   SIGNOFF FAIL manatee_evb (not signed off): 26 passed; failed: slack, electrical

Worst slack by corner (``worst`` lines of each corner's ``sta.tsv``):
setup -0.735, 2.567 and 3.545 ns at ss, tt and ff in the functional
mode; hold 0.376, 0.129 and 0.095 ns. The verdict is against the pending
rows of 80588b6, which name ``signoff_08`` and ``signoff_10`` figures.
With the rows of this commit, ``signoff run --only
antenna,slack,clocks,electrical`` (4 jobs, its own ``--out``) on the
same database gave antenna PASS, clocks PASS, slack OPEN and
electrical OPEN, every failing item under a row (SIGNOFF PARTIAL, since
the other checks were not run in it).

Against ``signoff_10``: antennas and clock-pin slew at tt now pass,
setup at ss gains 0.216 ns; capacitance falls from 11,
10 and 9 pins to 1 at each corner; slew from 571, 99 and 45 pins to
142, 33 and 17. ``runs/signoff.csv`` is the one that ``--record`` wrote.

5 The project's own checks (same run)
=====================================

- Scan shift simulation on ``final.v``: 4 of 4 chains pass (3,207,
  3,207, 3,206 and 3,206 flops, 3,271 bits shifted through each;
  756 s). The netlist with two scan inputs of chain 2 swapped fails
  chain 2 alone, as it must.
- Four-state reset check on the synthesized and the final netlist: all
  6 outputs known after reset on both; the netlist without reset fails,
  as it must.
- Clock check on sign-off's parasitics: at ss ``clk`` insertion 4.879 to
  5.693 ns (against 3.5 ns), skew 0.814 ns (against 0.6 ns) and the port
  registers within 0.447 ns of the mean (against 0.4 ns) fail, the
  latest pin ``u_bunch_counter/bunch[8]`` CLK; ``pclk`` passes
  (0.248 ns). At ff everything passes (insertion at most 2.060 ns, skew
  0.292 ns, port registers 0.160 ns). The tight limit fails, as it
  must. Each figure lies within 0.04 ns of route_25's.
- Correlation: R and C within 10% on 37.6% of 22,573 routed nets at ss
  and 37.7% of 19,972 at ff (against 90%); 99 and 95 of the worst 100
  setup paths within 5% (largest error 6.2% at
  ``link[4].u_reader/data_q[23]`` and 15.6% at
  ``link[3].u_reader/data_q[0]``). Slack after the tree with the
  0.33 ns margin is 0.006 ns against sign-off's -0.735 ns at ss, and
  4.036 ns against 3.545 ns at ff, so the tree stage is optimistic by
  0.742 and 0.491 ns against the bound of never optimistic. All fail.
  The doctored extraction fails, as it must.

6 Cause of the misses left
==========================

The worst path, on the final database with its extraction, and with the
placement estimate of the same database in place of the extraction
(``estimate_parasitics -placement``, one session, slow corner):

.. code-block:: text

                                       extraction    placement estimate
   launch clock at u_bunch_counter/phase  5.201         5.451 ns
   data path                             12.098        10.908 ns
   capture clock at expected_slot[4]      4.621         4.831 ns
   slack                                 -0.735         0.437 ns
   link[5].u_writer/_1171_ (buf_12) X    0.308 pF      0.125 pF, 0.787 against 0.385 ns in the next stage

The data path reads 1.19 ns longer on extraction, most of it on wires
that the router takes round congested global-route cells. The round
repairs with the extraction for the nets that it leaves alone and with
placement estimates for those that it changes, and reached 0.018 ns on
that; its reroute then gave 20 of its 895 nets guides over twice their
pin span. The slew and capacitance misses are detours of the same kind:

- ``link[7].u_bank/u_sram/addr0[2]``: its net (``net20878``) has
  0.404 pF of wire between a ``buf_8`` and the SRAM pin, whose pin span
  is 294 um, and eleven antenna diodes that the repair rounds added
  along it.
- ``u_config_regs/net17828``: 0.572 pF of wire for a pin span of 570 um.
- ``link[3].read_data[31]``: 46 fF of wire from the SRAM pin to the
  reader's buffer 20 um away, in the channel along bank 3's read edge.

The global-route stage starts from 25,759 overflow (``grt.log``) and
clears it by such detours, so the fix lies before the route: less demand
on the cells beside the banks' pin edges and in the channel between the
rows, or routes that the placement estimate can follow.

7 Round 2 (in the first clone)
==============================

Round 2 (``make eco ECO_ROUNDS=2``, 8 threads) ran on round 1's
database and extraction from 04:31 (from ``eco.log``, lists cut off):

.. code-block:: text

   eco: before, setup -0.735 ns with scan_en low, hold 0.095 ns, 143 slew and capacitance violations, 0 antenna violations
   eco: 4 clock leaves with pins at 0.2 ns or more at the slow corner, 0 drivers sized up
   eco: pull: 0 of 10 failing endpoints moved to their input cones
   eco: 15 signal nets with a slew miss, 19 buffers added, 19 at a bank corner
   eco: after the long wires, antennas not counted, setup -0.735 ns with scan_en low, hold 0.095 ns, 85 slew and capacitance violations
   eco: after repair on the estimate, antennas not counted, setup 0.027 ns with scan_en low, hold 0.102 ns, 85 slew and capacitance violations
   eco: 66 cells added, resized or moved
   eco: 0 nets of two pins or more without a guide after the incremental route
   eco: 10 of 124 changed nets with guides over twice their pin span and 100 um, 10558 um beyond their spans
   eco: detailed route violations 0, antenna violations 9
   eco: antenna round 1, 10 nets gained a diode, 0 of them still had a wire

It was stopped during its first antenna round, before its extraction,
so it has no verdict, and the flow's default stays at one round until
a round 2 runs to its end and its result to sign-off. Its repair on the
estimate reached 0.027 ns as round 1's reached 0.018 ns, and round 1
then read -0.735 ns on extraction; section 6 gives the reason to expect
a gap of the same kind.

8 Result and open
=================

route_27 is the first layout of the repaired RTL with a kept ECO round.
Its sign-off run passes 26 checks; setup at ss (-0.735 ns) and slew and
capacitance at every corner fail, each under a row of
``signoff/pending``, and antennas and clock-pin slew now pass. The
committed flow runs one ECO round (``ECO_ROUNDS`` 1 by default), which
gives this layout; the second round is off until its result has a
sign-off run. Open: the detours of section 6, which the estimate before
the route does not see, behind setup, slew and capacitance, and the
clock and correlation misses of section 5.
