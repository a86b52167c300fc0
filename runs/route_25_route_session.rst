..
   -------------------------------------------------------------------------
   route_25_route_session.rst  The antenna rounds' reroute across the SRAMs
   -------------------------------------------------------------------------

=========================================================================
Run route_25: the antenna rounds' reroute across the SRAMs
=========================================================================

1 Purpose
=========

Lay out the RTL with the repairs of design review rows R1 to R6 (RTL of
commit 08cf7af) through finish and the views, and judge the final
database with the full sign-off run and the project's own checks. In
route_24 the route stage's first antenna round did not converge (run
record route_24). Its saved databases and reports could not be read
here: the machine's cache was empty when this run began, so every stage
was run again from the committed files.

2 First run: the antenna rounds in the global router's session
==============================================================

The first run was a clean clone of commit 84d0f65, whose route stage ran
the global route, its repairs and the antenna repair on the global
routes in its own session before the detailed route, so that the
antenna rounds would reroute on the global router's own routes rather
than on routes read back from ``grt.odb``. The grounds were route_21,
where the antenna repair on routes read back from the database moved
the nets that it touched down to met1 and met2, and route_20, whose
rounds in the session that made the routes converged. The command was

.. code-block:: text

   FLOW_THREADS=14 make signoff JOBS=14

started on 2027-01-01 at 06:28 UTC with an empty build folder. Every
stage up to the first antenna round gave route_24's figures:

.. code-block:: text

   place: worst slack -0.781 ns, hold 0.046 ns
   clock clk slow: insertion min 5.249 mean 5.362 max 5.570, skew 0.321 ns
   cts: worst slack -0.331 ns (tns -0.960), hold 0.088 ns
   grt: global route overflow 1
   grt: stray buffers moved 26 times, 82 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair_design 1
   grt: stray buffers moved 462 times, 262 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair_design on global routes 21
   grt: stray buffers moved 24 times, 246 left where the centre and the nearest point of their box are over an SRAM
   grt: overflow after repair 21
   grt: worst slack -1.344 ns, tns -32.108 ns, hold 0.063 ns (scan_en free)
   route: detailed route violations 0      (15 passes, 98,766 at pass 0)
   route: antenna violations after detailed route 268

The machine ran the stages about twice as fast as route_24's: the tree
stage ended at 06:49, the global-route steps at 07:40 and the detailed
route at 08:01. The first antenna round inserted 545 diodes, and its
detailed route gave route_24's violations pass by pass (23,778, 7,592,
6,295, 1,409, 526, 351, 319, 298, 263, 249, 221, 216). The session was
therefore not the cause, and the run was stopped at 08:24 after pass 11.

3 Cause
=======

The router's report after the round's fifth pass held 351 violations:
129 shorts on met1, 85 on met2, 56 on met3 and 4 on met4, and 77
spacing violations. 179 of them were shorts between a net and an SRAM
(bank 1: 86, bank 6: 53, bank 3: 40), and four nets took part in 245:
``u_config_regs/net19411`` (65), ``net20034`` (62),
``link[3].u_writer/net19401`` (60) and ``net19990`` (58), each a net of
repair buffers that gained a diode in the round.

OpenROAD sessions on one thread read the saved detailed routes
(``route_detailed.odb``), loaded the global routes, repeated the round's
antenna repair and listed the guides. A guide on met1 to met4 is counted
as crossing an SRAM when its centre line lies more than 7 um inside the
SRAM and it runs more than 20 um over it; the SRAM obstructs all four
layers.

.. code-block:: text

   congestion rounds   nets gaining a diode   nets crossing an SRAM after the repair
   2 (the stage's)     332                    4 (1,666 um): the four nets above
   40                  332                    0

Before the repair no net's guides crossed an SRAM. With two rounds,
``u_config_regs/net19411``, whose two pins lie 451 um apart on either
side of bank 6 and whose route went round the bank's east end on 32
guides, got one met2 guide straight across the bank; ``net20034`` and
``net19990`` got met2 guides across bank 1, and
``link[3].u_writer/net19401`` a met4 guide across bank 3. With 40
rounds all four went round the banks. This fits a reroute that lays the
new routes straight and moves them out of the cells of no capacity only
in its rounds of rip-up, so that two rounds, with congestion allowed,
left them there; the router's own code was not read. The ECO round's global route met the same fault in run
eco_17 (a met2 guide of 440 um across bank 7) and has run 40 rounds
since.

Commit 49f3968 gives the route stage's antenna rounds 40 congestion
rounds (``route_antenna_iterations`` in ``flow/route.tcl``), and undoes
the single session of 84d0f65, so that the route stage again starts from
``grt.odb``.

4 Second run: the route stage with 40 rounds
============================================

The clone was pulled to commit 2379a05, whose inputs of the stages tech
to cts equal those of 84d0f65, so ``make`` kept them. The global-route
stage of 2379a05 runs the same commands as the first run's session up
to its save of ``grt.odb``, which that session had written at 07:34: its
stamp was written with the stage runner's hash of 2379a05's inputs, and
the first 416 lines of the first run's route log, up to the closing
report of the global-route steps, became the stage's log. The route
stage's stamp was removed, and the same command was started at 08:31.

The route stage read ``grt.odb``. Its detailed route gave the first
run's passes again (98,766 at pass 0, none left after pass 14) and 268
nets over the antenna ratio. The antenna rounds then converged:

.. code-block:: text

   round  diodes  passes  violations after each pass                                          antenna nets left
   1      545     14      24,464 7,735 6,354 1,326 451 258 215 206 111 66 50 41 41 0          46
   2      91      9       6,532 1,776 1,444 350 118 24 4 4 0                                  7
   3      12      7       1,127 307 239 22 16 16 0                                            2

The report after the first round's fifth pass held 258 violations, none
of them against an SRAM: 189 shorts on met1 and met2 and 61 spacing
violations, 132 of them in two squares of 100 um at the north-east of
the core (x 2,200 to 2,400 um, y 1,900 um). The stage ended at 09:37
with no router violation and 2 nets over the antenna ratio, which go to
the ECO stage. On its extraction:

.. code-block:: text

   route: setup -0.951 ns with scan_en low (tns -12.579 ns with it free), hold 0.033 ns
   route: 582 slew and capacitance violations, 2 antenna violations
   clock clk slow: insertion min 4.854 mean 5.214 max 5.656, skew 0.802 ns
   clock clk fast: insertion min 1.758 mean 1.888 max 2.046, skew 0.287 ns

This is the first database of the RTL of 08cf7af to finish the route
stage.

5 ECO round
===========

``make`` went on into the first ECO round (``eco1``) at 09:38. Its
lines:

.. code-block:: text

   eco: before, setup -0.951 ns with scan_en low, hold 0.033 ns, 582 slew and capacitance violations, 2 antenna violations
   eco: pull: 0 of 6 failing endpoints moved to their input cones
   eco: 35 nets with loads over 300 um apart split in two
   eco: 118 signal nets with a slew miss, 133 buffers added, 108 at a bank corner
   eco: after the long wires, setup -0.740 ns with scan_en low, hold 0.033 ns, 158 slew and capacitance violations
   eco: after repair on the estimate, setup 0.018 ns with scan_en low, hold 0.101 ns, 88 slew and capacitance violations
   eco: 55 of 895 changed nets with guides over twice their pin span and 100 um, 50104 um beyond their spans
   eco: detailed route violations 0, antenna violations 39      (10 passes)
   eco: antenna rounds 1 to 4: 4, 1, 2 and 0 antenna violations, no router violation
   eco: after, setup -2.645 ns with scan_en low, hold 0.095 ns, 200 slew and capacitance violations, 0 antenna violations
   eco: the round made a class worse or none better; the database and extraction of route are kept

The round ended at 10:32 and was not kept. One-thread sessions timed
both databases on their extractions with ``scan_en`` low. The route
stage's database fails on six endpoints (tns -3.182 ns): four bits of
``link[5].u_writer/expected_slot`` (-0.951 to -0.415 ns), the
configuration registers' ``access_error`` (-0.404 ns) and
``clock_gate_clone_11`` (-0.042 ns). Its worst path runs from
``u_bunch_counter/phase`` through six repair buffers to the writer's
start gate, then through a chain of seven repair buffers (2.538 ns)
and, after the slot decode, one of six (2.043 ns) inside the writer,
with the capturing clock 0.580 ns earlier than the launching one. The round's database fails on 20 endpoints (tns
-7.329 ns), worst ``expected_slot[5]`` at -2.645 ns: on the same path the
round cut a net of the second chain with a buffer, and the buffer before
the cut (``wire19272``, ``buf_16``) drives 0.805 pF, 2.999 ns in one
stage, a routed detour of the kind that the round's count of 55 nets
over twice their span (50 mm beyond their spans) lists.

The second round would have read the same database and extraction as
the first, since the first was not kept, so the run was stopped at its
start and restarted in the same clone with

.. code-block:: text

   FLOW_THREADS=14 make signoff ECO_ROUNDS=0 JOBS=14

which passed the route stage's database through both ECO stages
unchanged and ran finish, the views, the full sign-off run and the
project's own checks.

6 Sign-off (signoff_09)
=======================

Finish and the views ran on the route stage's database, and the full
sign-off run (``signoff run --record``, 14 jobs, version 1.6d) judged the
final database: **SIGNOFF FAIL**, 24 checks passed; ``antenna``,
``slack``, ``clocks`` and ``electrical`` failed; lock, frozen, rebuilt,
levels, faults and record do not apply. Its figures, written to
``runs/signoff.csv`` by ``--record``:

.. code-block:: text

   setup at ss, tt, ff (func)    -0.951, 2.117, 2.893 ns    (6 of 26,229 endpoints miss at ss, by 3.182 ns in all)
   hold at ss, tt, ff (func)     0.275, 0.042, 0.033 ns     (shift: the same)
   antenna                       2 nets over the ratio (u_hit_compactor/net6480 on met1, 430.54 against 400;
                                 u_read_control/net10013 on met2, 548.33 against 400)
   clocks                        clock-pin slew 167.3 ps at tt against 150 ps, 1 of 12,828 pins
                                 (link[0].u_reader/candidate_hits[41]); the other 14 items pass
   electrical                    slew over 0.75 ns on 571 pins at ss, 99 at tt and 45 at ff (worst 2.988 ns);
                                 capacitance over on 11, 10 and 9 pins (worst link[4].u_bank/u_sram/dout1[18],
                                 257.4 fF against 27.56 fF at ss); 7 of 19 items pass
   wire length, power, IR drop   9.370 m, 163.18 mW, 0.60%
   DRC, LVS, routing             0 markers (density not checked), clean, 0 router violations
   bench, gatesim, equiv, rtl    pass (16, 24, 6 and 6 items); mutants and coverage pass

The slew items at ss and tt fail under their pending rows, which name
``signoff_08``'s figures; capacitance and fast-corner slew fail with no
row, since the rows are keyed so that they do. The two antenna nets are the
route stage's leftovers, which the ECO stage repairs only in a round that
it keeps. The slew and capacitance misses are those that the ECO round's
long-wire buffers are for (582 violations on the route stage's
extraction, 200 after the dropped round).

7 The project's own checks (same run)
=====================================

- Scan shift simulation on ``final.v``: 4 of 4 chains pass (3,207, 3,207,
  3,206 and 3,206 flops, 3,271 bits shifted through each; 652 s). The
  netlist with two scan inputs of chain 2 swapped fails chain 2 alone,
  as it must.
- Four-state reset check on the synthesized and the final netlist: all
  6 outputs known after reset on both; the netlist without reset fails,
  as it must.
- Clock check on sign-off's parasitics: at ss ``clk`` insertion 4.854 to
  5.656 ns (against 3.5 ns), skew 0.802 ns (against 0.6 ns) and the port
  registers within 0.441 ns of the mean (against 0.4 ns; 0.355 ns on
  ``signoff_08``) fail, and ``pclk`` passes (0.245 ns). At ff everything
  passes (insertion at most 2.046 ns, skew 0.287 ns, port registers
  0.157 ns). The tight limit fails, as it must.
- Correlation: R and C within 10% on 38.1% of 22,406 routed nets at ss
  and 38.0% of 19,794 at ff (against 90%); 98 and 91 of the worst 100
  setup paths within 5% (largest error 5.7% and 37.0%, both at
  ``link[4].u_reader/data_q`` bits). Slack after the tree with the
  0.33 ns margin is 0.006 ns against sign-off's -0.951 ns at ss, and
  4.036 ns against 2.893 ns at ff, so the tree stage is optimistic by
  0.958 and 1.143 ns against the bound of never optimistic (the check
  prints the difference as negative pessimism). Both fail. The doctored
  extraction fails, as it must.

8 Result and open
=================

route_25 is the first layout of the RTL of 08cf7af to reach finish,
the views and a full sign-off run; it has no ECO round, and it is not a
hand-off. Its GDS and netlist pass DRC, LVS, gate simulation of the
bench, ``equiv`` and ``rtl``, so the repairs of rows R1 to R6 are in a
finished layout, but sign-off fails on setup at ss, two antenna nets,
one clock pin's slew at tt, and slew and capacitance at every corner.

- Setup at ss: -0.951 ns on six endpoints, four of them in
  ``link[5].u_writer``, whose start and slot decode paths run through
  chains of repair buffers inside the writer. The ECO round repaired it
  on its estimate (0.018 ns) and lost it on extraction (-2.645 ns) to a
  routed detour on the same path.
- The ECO round's detours: 55 changed nets with guides over twice their
  pin span (50 mm beyond). A round that is not kept also drops its
  antenna repair, which leaves the route stage's two antenna nets.
- Slew and capacitance at every corner, and clock-pin slew at tt, as
  listed above; they need the ECO round's buffers.
- The clock check's port registers (0.441 ns at ss against the plan's
  0.4 ns) fail where ``signoff_08`` passed them, besides the misses of
  the clock and correlation checks that stay listed (insertion, skew,
  the net and path parts, the tree bound).
