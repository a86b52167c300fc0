# Manatee-EVB

Manatee-EVB is the link error-recovery and reorder unit of a hadron
calorimeter back end, built for the sky130hd library. It takes eight
48-bit front-end links at 80.16 MHz, checks and aligns each link's
frames, stores them by bunch number in one 512x32 SRAM bank per link,
reads all banks in step at a programmed latency, subtracts pedestals,
applies thresholds, and sends the surviving hits four to a word on a
64-bit valid/ready stream. Configuration, status and counters sit behind
a 25 MHz APB port.

![Routed layout](doc/images/layout.png)

The picture shows the routed block of run `route_09` after its ECO
round: eight banks in rows of 3, 2 and 3, the link front ends along the
north edge, each reader and its settings at its bank's read edge, and the
compactor in the east strip, where the routing is densest.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/). The last full sign-off run, `signoff_03`, judged the
final database of run `route_09`: `make signoff` from a clean clone of
commit 10c0ebb, which pulled commits 88da3b0 and d2ede0e (the ECO stage's
incremental reroute and its functional setup count) before its ECO stage
started. Those change only the ECO stage among the stages' inputs, so
every stage ran on the inputs of commit fcada65. Commits after fcada65
change only records and documents.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 46,763 synthesized; size check passes | `route_09`, `signoff_03` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -0.626 ns on 4 endpoints, link 6 pedestal stage (missed) | `signoff_03` |
| Hold, every corner, both modes | slack >= 0 | -0.244 ns at tt on 18 endpoints, -0.168 ns at ss, -0.103 ns at ff, from `paddr[2]` into a register on a late `pclk` leaf (missed) | `signoff_03` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_03` |
| Insertion delay from the corner pin | <= 3.5 ns | 5.260 to 6.573 ns at ss on sign-off's parasitics (missed); 1.881 to 2.329 ns at ff | `signoff_03` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 1.312 ns at ss (missed), 0.448 ns at ff | `signoff_03` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | `clk` 0.747 ns at ss on 96 of 476 (missed); passes at tt and ff, and for `pclk` | `signoff_03` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 1675.2 ps on 373 of 10,776 pins (missed) | `signoff_03` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 305ce73 |
| Scan | four chains within 5%, lockups at clock changes | 2,694, 2,694, 2,693 and 2,693 flops; the shift simulation passes all four chains on the final netlist; crossings passes | `route_09` (`make scan-sim`), `signoff_03` |
| Signal layers | met1 to met4 | zero router violations, but `clock_spine_0` left open with 4 met3 pieces under the minimum area by the ECO round (missed); the route-stage database passes | `route_09`, `signoff_03` |
| Antennas | none | none; the check failed only on its stale pending row, now removed | `signoff_03` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 224 pins at ss, 56 at tt, 27 at ff, worst 2.397 ns on a `pclk` leaf; capacitance over on the `pclk` port by 1 fF (missed) | `signoff_03` |
| LVS | clean | `clock_spine_0` in 3 pieces (missed) | `signoff_03` |
| DRC | no markers of the kit's deck | 4 markers of m3.6 on the pieces of `clock_spine_0` (missed; density not checked by sign-off) | `signoff_03` |
| Static IR drop | <= 3% per rail | ir passes | `signoff_03` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 38.4% of 19,034 nets and 68 of 100 paths at ss, 37.1% and 97 at ff (missed) | `signoff_03` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | -0.363 ns against -0.626 ns at ss, 0.262 ns optimistic (missed); 0.016 ns pessimistic at ff | `signoff_03` (`make correlation`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload` |
| Bank read to header | <= 6 cycles | 5 | bench `workload` |
| Truncated crossings in the workload | 0 | 0 | bench `workload` |

## Status

The block is **not signed off**. The last full sign-off run, `signoff_03`
of run `route_09`, gave SIGNOFF FAIL with 20 checks passed. Routing,
parasitics, LVS and DRC failed on one defect that the ECO round made: it
left the clock spine net `clock_spine_0` open, with four met3 pieces
under the minimum area (the route-stage database passes routing).
Antenna failed only because its pending row no longer failed; the row is
removed. Slack, clocks and electrical stay open. The misses stand in
[signoff/pending](signoff/pending) with their figures.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links, with the register-file access in the core domain and
  the read-slot difference formed one cycle earlier (review rows T1 and
  T2). Bench, gate simulation, equivalence, the crossing search and the
  mutant bars pass on the `route_09` layout (`signoff_03`).
- Testbench of twelve self-checking runs, passing, with line coverage
  99.35% and the mutant bars passing (30 of 30 over all modules, 19 of 20
  in control logic). The new run `late` reads back slots that late frames
  wrote and catches the mutant on the `result_own` enable. The last control
  survivor (the `result_bad` enable inverted) moves a set bit between the
  Bad and Dropped flags of a crossing that is not good, which no port
  shows. That is an argument from the specification, not a proof.
- Layer R and C fitted to this block's extraction (run `rcfit_01`), and
  the clock tree built and balanced on the fitted clock-wire RC.
- Antennas: none on the final database (`signoff_03`); the ECO round's
  antenna rounds took 11 nets to none.
- Crossings, IR drop, power, port budgets and the constraints checks
  (`signoff_03`).
- ECO stage: it now routes again only the nets that the round changed
  and the nets with a met1 pin that reaches less than 0.2 um across a
  global-route cell edge, which stopped every incremental start with
  DRT-1231 (run `eco_03`). In `route_09` the round's detailed route
  reached zero violations in about 10 minutes, and the round took setup
  (with `scan_en` held low, as in the functional mode) from -0.852 to
  -0.626 ns, hold from -0.129 to -0.003 ns, slew and capacitance from 614
  to 224 pins and antennas from 1 to none, on the flow's extraction.
- The project's own checks within `make signoff` of `route_09`: the scan
  shift simulation passes all four chains of the final netlist (724 s of
  simulation), the four-state reset check passes on the synthesized and
  the final netlist, and the scan, clock and reset checks each failed
  their bad input. Clock insertion and skew and the correlation check
  fail (below).
- Views: `make views` built the netlist, abstract LEF, Liberty and SPEF at
  three corners and both SDC files from the final database of
  `route_09`.
- Integration notes and flow notes ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit b75ac00 with an
  empty HOME passed 3 of 3 steps in 1,210 s (function 234 s, flow 859 s,
  early sign-off 117 s), while a 6-thread side run and the end of
  `make signoff` shared the machine; 893 s at commit 305ce73 on a quiet
  machine. The aim is 20 minutes.

Open:

- Clock spine open: the ECO round's detailed route ripped up part of
  `clock_spine_0` (double width and spacing) and left it in 3 pieces,
  though the router reported no violation; this fails routing,
  parasitics, LVS and DRC in `signoff_03`. The next step is to route the
  nets with a non-default rule again whole from their guides before each
  detailed route of the round, with their rule put back where the global
  router dropped it; a trial of that on `route_09`'s route-stage database
  had not finished its antenna rounds when these figures were written.
- ECO round and the clock: its antenna rounds put diodes on
  `clock_spine_1` and the global router rerouted it without its rule;
  `clk` insertion rose by 0.3 to 0.4 ns and the port-register spread by
  0.05 to 0.07 ns on the flow's extraction (`eco_03`, `route_09`). The
  stage does not judge the clock.
- Setup: -0.626 ns on 4 endpoints, all at the pedestal stage of link 6
  (`data_q` to `candidate_hits`: pedestal select, carry chain and
  compare, then about 1.7 ns of wire to the result register).
- Hold: -0.244 ns at tt on 18 endpoints, from `paddr[2]` and the other
  APB inputs into the APB request registers, whose `pclk` leaf arrives
  late with up to 2.4 ns of slew. The flow repairs hold at the fast
  corner only, where the same path read -0.003 ns after the round.
- Clock tree: clock-pin slew 1675.2 ps against 150 ps at typical on 373
  pins: 245 on the gated clocks of links 3 and 6, whose gates also clock
  small groups of writer registers 1.2 mm away, and 75 on the `pclk` leaf
  that joins the APB reset synchronizer to the APB registers. `clk` port
  registers 0.747 ns from the mean at ss against 0.5 ns. Three trees cure
  the gated-clock slew at its cause (`cts_05`, `cts_06`, `cts_07`) and
  each fails on the balance that follows, since the pads are set on
  estimates that the routed clock wires undo by up to 1 ns; padding again
  on a global route (`cts_08`) did not hold on the next global route. The
  clock nets are routed afresh with the data nets at every global route;
  routing them first and keeping their wires is the next step.
  The project's clock check on sign-off's parasitics reads `clk`
  insertion 5.260 to 6.573 ns and skew 1.312 ns at ss, missed, and
  0.448 ns of skew at ff; `pclk`'s port registers lie up to 1.242 ns from
  their mean at ss, against the plan's 0.4 ns. Insertion has been missed
  by five trees (`cts_02`, `cts_03`, `cts_04`, `route_07`, `route_09`)
  and stays listed with its best figure (5.008 to 6.028 ns, `signoff_02`).
- Electrical: slew over on 224 pins at ss, most on clock leaves, which
  the resizer does not reach, and capacitance on the `pclk` port by
  1 fF.
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths). Three
  estimates have missed it (rule-table RC, fitted RC on placement, fitted
  RC on global routes), so it stays listed with its best figure, 43.1% on
  route_03 (38.4% at ss on `signoff_03`, with 68 of the worst 100 paths
  within 5%).
- Stage margins: slack after the tree less its 0.25 ns margin read
  -0.363 ns against sign-off's -0.626 ns at ss, 0.262 ns optimistic
  (`signoff_03`; 4.526 ns in `signoff_02`), and 0.016 ns pessimistic at
  ff. The tree stage's margin is to be refitted from this run; not done
  yet.
- The route and tree stages still repair setup with `scan_en` free, which
  puts paths from the `scan_en` port under the clock-crossing bound
  (`eco_03`).
- SRAM timing and power rest on a typical-only model and are estimates.

## Documents

| Document | Contents |
| --- | --- |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers and behaviour: the specification to verify from |
| [doc/plan.rst](doc/plan.rst) | Design plan: units, pipeline, bounds, queue sizing, floorplan, clock, budgets, sizes, outline |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | Murphi models of the link lock protocol and the bank pipeline |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: outline, pins, supplies, clock, budgets, resets, scan |
| [doc/flow.rst](doc/flow.rst) | The flow as a baseline for other blocks: tech set-up, cell lists, layer RC, margins, stages |
| [runs/](runs/) | Run table, the record of each run that decided something, and the sign-off figures |

## Tools

The build needs the installed EDA tools: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, the sky130A PDK under
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, and
`signoff`, the machine's sign-off command, which is the project's
sign-off. Only `SIGNOFF PASS` counts as signed off. `make model` also
needs `rumur` (Debian package), which it does not install.

## Use

| Command | Does |
| --- | --- |
| `make test` | The CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks (constraints, macros, supplies, floorplan and scan targets, each check's failing case), and `signoff run --early` on the placed database |
| `make bench` | The testbench on the RTL through `signoff` |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make cts route eco finish views` | Clock tree, routing, the ECO round, fill and GDS, and the hand-off views (netlist, LEF, Liberty and SPEF for each corner, SDC) |
| `make signoff` | The full flow to GDS and the views, the full `signoff` run, and the project's own checks with their failing cases (hours, outside CI) |
| `make scan-sim`, `check-clock`, `reset-xcheck`, `correlation` | The project's own checks: scan shift through every chain, clock insertion and skew at each corner, the four-state reset check, and estimate against extraction |
| `make picture`, `make routed-picture` | The layout picture of the placed or the routed database |
| `make model`, `make queue-model` | The Murphi models and the queue sizing model (outside CI) |

`build/` holds every generated file and is never committed.
