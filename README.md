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

The picture shows the routed block of run `route_12` (its final
database, after the ECO round): eight banks in rows of 3, 2 and 3, the
link front ends along the north edge, each reader and its settings
between its bank's read edge and the compactor, and the compactor in the
east strip, where the routing is densest.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/). The last full sign-off run, `signoff_05`, judged the
final database of run `route_12`: `make signoff` from a clean clone of
commit 7c013c9, whose flow inputs are those of commit 82e7ffd, with every
stage run by `make` in that clone and nothing pulled into it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 46,763 synthesized; size check passes | `route_12`, `signoff_05` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -0.464 ns on 7 endpoints, all in link 6's reader (missed; -0.300 ns in `signoff_04`) | `signoff_05` |
| Hold, every corner, both modes | slack >= 0 | met: 0.319 ns at ss, 0.144 ns at tt, 0.101 ns at ff | `signoff_05` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_05` |
| Insertion delay from the corner pin | <= 3.5 ns | 5.274 to 6.593 ns at ss on sign-off's parasitics (missed); 1.916 to 2.358 ns at ff | `signoff_05` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 1.319 ns at ss (missed), 0.442 ns at ff | `signoff_05` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | `clk` 0.603 ns at ss on 4 of 476 registers (link 3's `pin_word`), missed; met at tt and ff; `pclk` met at every corner | `signoff_05` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 147.6 ps, met (861.9 ps in `signoff_04`) | `signoff_05` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 651bd78 |
| Scan | four chains within 5%, lockups at clock changes | 2,694, 2,694, 2,693 and 2,693 flops; the shift simulation passes all four chains on the final netlist; crossings passes | `route_12` (`make scan-sim`), `signoff_05` |
| Signal layers | met1 to met4 | zero router violations; routing passes | `signoff_05` |
| Antennas | none | none; the check failed only on its stale pending row, now removed | `signoff_05` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 237 pins at ss, 24 at tt, 3 at ff (worst 2.017 ns, missed); capacitance met | `signoff_05` |
| LVS | clean | clean | `signoff_05` |
| DRC | no markers of the kit's deck | zero markers (density not checked by sign-off) | `signoff_05` |
| Static IR drop | <= 3% per rail | 0.53%, ir passes | `signoff_05` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 39.0% of 19,038 nets and 88 of 100 paths at ss, 38.0% and 91 at ff (missed) | `signoff_05` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | -0.718 ns against -0.464 ns at ss, 0.254 ns pessimistic (met); 4.186 ns against 4.180 ns at ff, 0.006 ns optimistic (missed) | `signoff_05` (`make correlation`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload` |
| Bank read to header | <= 6 cycles | 5 | bench `workload` |
| Truncated crossings in the workload | 0 | 0 | bench `workload` |

## Status

The block is **not signed off**. `signoff_05` gave SIGNOFF FAIL with 24
checks passed: antenna failed only on its pending row (no net over the
ratio), and slack, clocks and electrical stay open on theirs. The misses
stand in [signoff/pending](signoff/pending) with their figures.

The flow of `route_12` is flow version 0.12 (the flow inputs of commit
82e7ffd). Later commits change it in three places, which no full run
has used yet. The ECO now runs two rounds, the second on the first's
extraction, and buffers a long wire that would cross a bank at the
bank's corner; on `route_12`'s route-stage database the two rounds
reached setup -0.292 ns and 190 slew and capacitance violations on the
flow's extraction, against -0.464 ns and 237 for `route_12`'s one round
(run `eco_07`). The other two are the tree stage's margin, refitted from 0.25 to 0.33 ns on
`route_10` and `route_12` (design plan, section 13.3), and a clock gate
clone for every group of a gate's registers, which on `route_12`'s
placement took the `clk` port registers from 0.665 to 0.522 ns of the
mean and the skew from 1.347 to 0.955 ns on a global route (run
`cts_11`). The held settings of commit 2fac25b were reverted (run
`place_04`). Release 1.0 has not been made: setup, port-register skew
and slew are still open, and the last two have not yet had three
attempts.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links, with the register-file access in the core domain and
  the read-slot difference formed one cycle earlier (review rows T1 and
  T2). Bench, gate simulation, equivalence, the crossing search and the
  mutant bars pass on the `route_12` layout (`signoff_05`).
- Testbench of twelve self-checking runs, passing, with line coverage
  99.35% and the mutant bars passing (30 of 30 over all modules, 19 of 20
  in control logic). The new run `late` reads back slots that late frames
  wrote and catches the mutant on the `result_own` enable. The last control
  survivor (the `result_bad` enable inverted) moves a set bit between the
  Bad and Dropped flags of a crossing that is not good, which no port
  shows. That is an argument from the specification, not a proof.
- Layer R and C fitted to this block's extraction (run `rcfit_01`).
- Hold at every corner in both modes, antennas, capacitance and
  clock-pin slew at typical (`signoff_05`): the tree of commit 54f7d15
  (long leaves split, clock wires estimated on met3 and met4, SRAM pins
  balanced on their own net, a `pclk` entry buffer), the legalization of
  the diodes that each antenna repair adds, and the ECO round on the route
  stage's extraction (clock leaf drivers sized up, a buffer halfway along
  each long wire with a slew miss, then electrical, setup and hold repair)
  in their first full run, `route_12`.
- Routing, DRC (zero markers), LVS, parasitics, crossings, IR drop
  (0.53%), power (152.2 mW on the workload), port budgets and the
  constraints checks (`signoff_05`).
- The project's own checks within `make signoff` of `route_12`: the scan
  shift simulation passes all four chains of the final netlist, the
  four-state reset check passes on the synthesized and the final netlist,
  slack after the tree is 0.254 ns pessimistic at ss (within the 0.5 ns
  bound), and the scan, clock, reset and correlation checks each failed
  their bad input. Clock insertion and skew at ss and the rest of the
  correlation check fail (below).
- Views: `make views` built the netlist, abstract LEF, Liberty and SPEF at
  three corners (one session for each corner) and both SDC files from the
  final database of `route_12`.
- Integration notes and flow notes ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit 651bd78 with an
  empty HOME passed 3 of 3 steps in 896 s (flow 611 s, early sign-off
  116 s). The aim is 20 minutes.

Open:

- Setup: -0.464 ns on 7 endpoints, all in link 6's reader (`data_q` and
  `capture_half_q` through the pedestal select and threshold to
  `candidate_hits`). The placer leaves link 6's settings under bank 5,
  so the path runs along the south band from x = 131 um to 2,220 um.
  Holding every eighth settings flop at its bank met setup after the tree
  (+0.029 ns against -0.699 ns) and shortened the tree, but the readers
  of links 0 and 3 then moved to the west edge and the global route of
  channel A overflowed (168, against the route stage's bound of 40).
  Holding the south row only, padding the readers and settings, and
  timing-driven placement did not serve either (run `place_04`), so the
  change was reverted.
- Port registers: four input registers of link 3 are 0.603 ns from the
  `clk` port-register mean at ss against sign-off's 0.5 ns. Every leaf of
  link 3's gated tree arrives 0.56 to 0.98 ns after the mean, because the
  gate's tree spans 1.9 mm from the front end to the writer beside bank 3,
  so no ECO move within the gate can help (run `eco_06`). Commit f307164
  clones the gate for every group of its registers, judged on a global
  route only (run `cts_11`, 0.522 ns, which may still miss 0.5 ns once
  extracted).
- Electrical: slew over on 237 pins at ss, 24 at tt and 3 at ff. About
  70 of the 117 pins at ss that are not diodes lie on clock nets above
  the leaves (two branch nets of link 7's gated tree with a diode at each
  sink, a leg of channel A, the `pclk` entry net), and most of the rest on
  signal wires that turn round a bank corner. A second ECO round on
  `route_12`'s extraction took setup to -0.247 ns and the count to 189,
  but left 77 shorts of one net against bank 1 and was dropped (run
  `eco_06`). With buffers at the bank corners both rounds routed clean
  (run `eco_07`, committed, not yet in a full run).
- Clock tree insertion and skew: `clk` insertion 5.274 to 6.593 ns and
  skew 1.319 ns at ss on sign-off's parasitics, against 3.5 and 0.6 ns.
  The branches and legs of 1 to 2 mm that one buffer drives from the
  hub, and the upper nets of the south region's tree, route up to twice
  their Steiner length round the banks. Insertion has been missed by
  seven trees (`cts_02`, `cts_03`, `cts_04`, `route_07`, `route_09`,
  `route_10`, `route_12`) and stays listed with its best figure (5.008 to
  6.028 ns, `signoff_02`); neither the tree builder's options nor a
  buffer every 500 um along the branches shortened it (run `cts_10`).
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths). Three
  estimates have missed it (rule-table RC, fitted RC on placement, fitted
  RC on global routes), so it stays listed with its best figure, 43.1% on
  route_03. On `signoff_05` it reads 39.0% at ss and 38.0% at ff, with 88
  and 91 of the worst 100 paths within 5%.
- Stage margins: slack after the tree less its 0.25 ns margin reads
  0.254 ns pessimistic at ss and 0.006 ns optimistic at ff on `route_12`
  (0.391 ns pessimistic at ss and 0.061 ns optimistic at ff on
  `route_10`). The margin is
  refitted to 0.33 ns on both runs, which keeps both corners inside the
  bound to first order; no full run has used it yet.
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
| `make cts route eco finish views` | Clock tree, routing, the two ECO rounds, fill and GDS, and the hand-off views (netlist, LEF, Liberty and SPEF for each corner, SDC) |
| `make signoff` | The full flow to GDS and the views, the full `signoff` run, and the project's own checks with their failing cases (hours, outside CI) |
| `make scan-sim`, `check-clock`, `reset-xcheck`, `correlation` | The project's own checks: scan shift through every chain, clock insertion and skew at each corner, the four-state reset check, and estimate against extraction |
| `make picture`, `make routed-picture` | The layout picture of the placed or the routed database |
| `make model`, `make queue-model` | The Murphi models and the queue sizing model (outside CI) |

`build/` holds every generated file and is never committed.
