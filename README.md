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

The picture shows the routed block of run `route_07` after its ECO
round: eight banks in rows of 3, 2 and 3, the link front ends along the
north edge, each reader and its settings at its bank's read edge, and the
compactor in the east strip, where the routing is densest.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/). The last full sign-off run, `signoff_02`, judged the
final database of run `route_07` (`make signoff` from a clean clone of
commit ab92609, which pulled the route and ECO fixes up to commit 4e7bc8b
before the stages that they touch), after an ECO round that made setup
and the worst slews worse. The newest layout, run `route_08`, is
`make signoff` from a clean clone of commit e98e29c, the first with the
read exception, which pulled the new ECO stage (commits 4c02716 and
878cf78) before that stage started. Its ECO stage was stopped in its
detailed route, so it has no final database; sign-off judged its
route-stage database in an `--only` run (slack, electrical, clocks,
corners, parasitics, antenna), and those figures are given as
`route_08`. After 878cf78 the route stage gained its second electrical
repair on the global routes (trial `cts_06`); the other commits change
only records and documents.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 46,763 synthesized; size check passes | `route_07`, `signoff_02` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -0.681 ns on 12 endpoints, route stage with the read exception (missed); -4.889 ns on 444 after route_07's ECO round | `route_08`, `signoff_02` |
| Hold, every corner, both modes | slack >= 0 | -0.071 ns at tt and -0.062 ns at ff on 4 scan inputs, route stage (missed); passes after route_07's ECO round | `route_08`, `signoff_02` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_02` |
| Insertion delay from the corner pin | <= 3.5 ns | 5.008 to 6.028 ns at ss on sign-off's parasitics (missed); 1.807 to 2.185 ns at ff | `signoff_02` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 1.019 ns at ss (missed), 0.378 ns at ff | `signoff_02` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | sign-off passes at every corner | `route_08`, `signoff_02` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 879.8 ps on 342 of 10,776 pins (missed); 727.7 ps on 389 | `route_08`, `signoff_02` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 305ce73 |
| Scan | four chains within 5%, lockups at clock changes | chains open and close on plain `clk` registers; crossings failed only on its stale pending row | `scan_02`, `signoff_02` |
| Signal layers | met1 to met4 | zero router violations; routing failed only on its stale pending row | `route_07`, `signoff_02` |
| Antennas | none | 2 nets over at the route stage, worst ratio 773.8 against 400 (missed); 10 after route_07's ECO round | `route_08`, `signoff_02` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 3,085 pins and capacitance on 17 at ss, route stage (missed); 2,446 and 85 after route_07's ECO round | `route_08`, `signoff_02` |
| LVS | clean | clean; the check failed only on its stale pending row, now removed | `signoff_02` |
| DRC | no markers of the kit's deck | no markers (density not checked by sign-off); failed only on its stale pending row | `signoff_02` |
| Static IR drop | <= 3% per rail | ir passes | `signoff_02` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 37.5% of 18,290 nets and 82 of 100 paths at ss, 36.6% and 87 at ff (missed) | `signoff_02` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | -0.363 ns against -4.889 ns at ss, 4.526 ns optimistic (missed; 1.805 ns against the layout before the ECO round); 0.229 ns pessimistic at ff | `signoff_02` (`make correlation`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload` |
| Bank read to header | <= 6 cycles | 5 | bench `workload` |
| Truncated crossings in the workload | 0 | 0 | bench `workload` |

## Status

The block is **not signed off**. The last full sign-off run, `signoff_02`
of run `route_07`, gave SIGNOFF FAIL with 20 checks passed. Crossings,
routing, DRC and LVS failed only because their pending rows from
`signoff_01` no longer failed, and those rows are now removed. Antenna,
slack, clocks and electrical stay open. The newest layout, `route_08`,
has been judged by sign-off only at its route stage, where the same four
checks are open. The misses stand in [signoff/pending](signoff/pending)
with their figures.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links, with the register-file access in the core domain and
  the read-slot difference formed one cycle earlier (review rows T1 and
  T2). Bench, gate simulation, equivalence and the crossing search pass on
  the `route_07` layout.
- Testbench of twelve self-checking runs, passing, with line coverage
  99.35% and the mutant bars passing (30 of 30 over all modules, 19 of 20
  in control logic). The new run `late` reads back slots that late frames
  wrote and catches the mutant on the `result_own` enable. The last control
  survivor (the `result_bad` enable inverted) moves a set bit between the
  Bad and Dropped flags of a crossing that is not good, which no port
  shows. That is an argument from the specification, not a proof.
- Layer R and C fitted to this block's extraction (run `rcfit_01`), and
  since commit ab92609 the clock tree is built and balanced on the fitted
  clock-wire RC, which halved the extracted skew (1.928 to 1.092 ns,
  runs `route_06` and `route_07`).
- Detailed routing to zero violations, DRC, LVS and the crossings (each
  failed only on its stale pending row), hold in both modes,
  port-register skew, IR drop and power (`signoff_02`). Hold at the
  route stage of `route_08` misses on 4 scan inputs (below).
- The project's own checks on the `signoff_02` layout: the scan shift
  passes all four chains and the four-state reset check passes, and the
  scan, clock and reset checks each failed their bad input. Clock
  insertion and skew and the correlation check fail (below).
- Integration notes and flow notes ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit 305ce73 with an
  empty HOME passed 3 of 3 steps in 893 s (function 175 s, flow 622 s,
  early sign-off 96 s).

Open:

- ECO round: in `route_07` the round took setup from -2.159 to -4.889 ns,
  since the resizer had no estimate for the nets that it touched. Since
  commit 4c02716 the stage routes the block globally and repairs on that
  estimate, which sees the slew misses that extraction sees (3,048 against
  3,102 on `route_08`; after the repair 192 remain on the estimate), and
  it keeps a round only if, extracted, no class is worse and one is
  better. On `route_08` and in the side run `eco_02` the full detailed
  route after the round converged slowly (896 and 1,185 violations after
  ten and nine passes), and both were stopped, so no round has yet been
  judged on extraction. The router is held to 25 passes since commit
  878cf78.
- Setup: with the read exception of commit a02b359 (review row T3),
  sign-off read -1.139 ns on `route_07`'s route-stage database (built
  without it; -2.159 ns in the flow's extraction) and -0.681 ns on 12
  endpoints on `route_08`'s, the first layout built with it. All 12 are
  at the pedestal stage of link 6: about 9.6 ns of pedestal select, carry
  chain and compare, then about 1.7 ns of wire to the result register.
- Hold: -0.071 ns at tt and -0.062 ns at ff on 4 scan inputs at the
  route stage of `route_08`, for the ECO round.
- Clock tree: insertion 5.008 to 6.028 ns against 3.5 ns and skew
  1.019 ns against 0.6 ns at ss on sign-off's parasitics. Four trees have missed insertion (`cts_02`,
  `cts_03`, `cts_04`, and `cts_02` rebuilt on the fitted RC in
  `route_07`), so it stays listed with its best figure. Skew grows by
  about 0.5 ns between the tree's placement estimates and the routed
  clock wires. Clock-pin slew misses 150 ps at typical on 342 pins
  (`route_08`), where the builder hangs far-apart sinks of the gated link
  clocks on one net. Regrouping them (`cts_05`) cured the slew on
  estimates but not the routed skew. Trial `cts_06` regrouped them at
  60 um before the SRAM clock pins are hung: on its extracted route-stage
  database sign-off counts 1 pin over (187.2 ps), but the balance pads
  each new group, and port registers reach 0.595 ns from the mean against
  0.5 ns, with setup at -1.588 ns; that tree is not adopted.
- Antennas: 2 nets over the ratio at the route stage of `route_08`, for
  the ECO round.
- Electrical: slew on 3,085 pins and capacitance on 17 at ss at the route
  stage of `route_08`. That route stage repaired slew on placement
  estimates only, which find 15 violations where the global routes of the
  same layout show over 3,000 (`eco_01`). The route stage now repairs
  again on the global routes (since the commit that records `cts_06`);
  in trial `cts_06` that left 584 slew pins and 2 capacitance pins at
  ss. No layout of the committed flow has been built with it yet.
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths). Three
  estimates have missed it (rule-table RC, fitted RC on placement, fitted
  RC on global routes), so it stays listed with its best figure, 43.1% on
  route_03 (37.5% on `signoff_02`, 82 of the worst 100 paths within 5%).
- Stage margins: slack after the tree less its margin read 4.526 ns more
  optimistic than `signoff_02` at ss, and 1.805 ns against sign-off's
  timing of the layout before the ECO round, mostly on the address paths
  that the read exception now covers. The margins are refitted once a
  layout with the exception has been through sign-off in full.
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
