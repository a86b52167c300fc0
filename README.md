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

The picture shows the routed block of run `route_13` (its final
database, after the two ECO rounds): eight banks in rows of 3, 2 and 3, the
link front ends along the north edge, each reader and its settings
between its bank's read edge and the compactor, and the compactor in the
east strip, where the routing is densest.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/). The last full sign-off run, `signoff_06`, judged the
final database of run `route_13`: `make signoff` from a clean clone of
commit e00844d, with every stage run by `make` in that clone and nothing
pulled into it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 46,763 synthesized; size check passes | `route_13`, `signoff_06` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -0.613 ns on 9 endpoints, all in link 6's reader (missed; -0.464 ns in `signoff_05`); 0.017 ns on the flow's extraction with the register pull of commit 2e1db25, not yet in a full run | `signoff_06`, `eco_08` |
| Hold, every corner, both modes | slack >= 0 | met: 0.319 ns at ss, 0.139 ns at tt, 0.102 ns at ff | `signoff_06` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_06` |
| Insertion delay from the corner pin | <= 3.5 ns | 5.180 to 6.158 ns at ss on sign-off's parasitics (missed); 1.878 to 2.217 ns at ff | `signoff_06` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 0.978 ns at ss (missed; 1.319 ns in `signoff_05`), 0.339 ns at ff | `signoff_06` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | `clk` 0.365 ns at ss, 0.198 ns at tt, 0.120 ns at ff, met (0.603 ns in `signoff_05`); 0.383 ns at ss by the plan's check; `pclk` met at every corner | `signoff_06`, `make check-clock` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 145.2 ps, met | `signoff_06` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 651bd78 |
| Scan | four chains within 5%, lockups at clock changes | 2,694, 2,694, 2,693 and 2,693 flops; the shift simulation passes all four chains on the final netlist; crossings passes | `route_13` (`make scan-sim`), `signoff_06` |
| Signal layers | met1 to met4 | zero router violations; routing passes | `signoff_06` |
| Antennas | none | none | `signoff_06` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 112 pins at ss, 38 at tt, 4 at ff (worst 2.286 ns, missed; 237 at ss in `signoff_05`); capacitance over on 1 pin at ss (link 6's reader, 193.5 fF against 154.7 fF) | `signoff_06` |
| LVS | clean | clean | `signoff_06` |
| DRC | no markers of the kit's deck | zero markers (density not checked by sign-off) | `signoff_06` |
| Static IR drop | <= 3% per rail | 0.54%, ir passes | `signoff_06` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 38.5% of 19,053 nets and 88 of 100 paths at ss, 37.6% and 92 at ff (missed) | `signoff_06` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | with the 0.33 ns margin -0.735 ns against -0.613 ns at ss, 0.121 ns pessimistic; 4.109 ns against 4.212 ns at ff, 0.102 ns pessimistic (met; 0.006 ns optimistic at ff in `signoff_05`) | `signoff_06` (`make correlation`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload` |
| Bank read to header | <= 6 cycles | 5 | bench `workload` |
| Truncated crossings in the workload | 0 | 0 | bench `workload` |

## Status

The block is **not signed off**. `signoff_06` gave SIGNOFF FAIL with 25
checks passed: clocks failed only on its pending row (every item passes,
so the row is removed), and slack and electrical stay open on theirs.
The misses stand in [signoff/pending](signoff/pending) with their
figures.

The flow of `route_13` is the flow inputs of commit e00844d: flow
version 0.12 with the tree stage's margin refitted from 0.25 to 0.33 ns
(design plan, section 13.3), a clock gate clone for every group of a
gate's registers (run `cts_11`), and the ECO in two rounds with long-wire
buffers at the bank corners (run `eco_07`). Commit 2e1db25 adds one more
change, which no full run has used yet: each ECO round moves a register
at a setup miss that has slack to spare on its output onto the last gate
of its input cone, takes out the buffers between, and hangs its clock
pin on the nearest leaf of the same clock. On `route_12`'s route-stage
database the two rounds with it reached setup 0.017 ns on the flow's
extraction, against -0.292 ns without it (run `eco_08`). Repeaters on
long clock wires cut the clock-net slew misses on a global route from
33 to 25 but put `pclk` out of balance, and were not taken (run
`cts_12`). Release 1.0 has not been made: setup waits for a full run
with the pull, and slew is still open.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links, with the register-file access in the core domain and
  the read-slot difference formed one cycle earlier (review rows T1 and
  T2). Bench, gate simulation, equivalence, the crossing search and the
  mutant bars pass on the `route_13` layout (`signoff_06`).
- Testbench of twelve self-checking runs, passing, with line coverage
  99.35% and the mutant bars passing (30 of 30 over all modules, 19 of 20
  in control logic). The new run `late` reads back slots that late frames
  wrote and catches the mutant on the `result_own` enable. The last control
  survivor (the `result_bad` enable inverted) moves a set bit between the
  Bad and Dropped flags of a crossing that is not good, which no port
  shows. That is an argument from the specification, not a proof.
- Layer R and C fitted to this block's extraction (run `rcfit_01`).
- Port registers within sign-off's 0.5 ns of their mean at every corner
  (`clk` 0.365 ns at ss, `signoff_06`), with a clock gate clone for every
  group of a gate's registers (run `cts_11`) in its first full run,
  `route_13`.
- Hold at every corner in both modes, antennas and clock-pin slew at
  typical (`signoff_06`, as in `signoff_05`): the tree of commit 54f7d15
  (long leaves split, clock wires estimated on met3 and met4, SRAM pins
  balanced on their own net, a `pclk` entry buffer), the legalization of
  the diodes that each antenna repair adds, and the ECO round on the route
  stage's extraction (clock leaf drivers sized up, a buffer halfway along
  each long wire with a slew miss, then electrical, setup and hold repair)
  in their first full run, `route_12`.
- Routing, DRC (zero markers), LVS, parasitics, crossings, IR drop
  (0.54%), power (150.95 mW on the workload), port budgets and the
  constraints checks (`signoff_06`).
- The project's own checks within `make signoff` of `route_13`: the scan
  shift simulation passes all four chains of the final netlist, the
  four-state reset check passes on the synthesized and the final netlist,
  the port registers lie within the plan's 0.4 ns of their mean (0.383 ns
  at ss), slack after the tree with the refitted 0.33 ns margin is 0.121
  and 0.102 ns pessimistic at ss and ff (within the bound at both
  corners), and the scan, clock, reset and correlation checks each failed
  their bad input. Clock insertion and skew at ss and the net and path
  parts of the correlation check fail (below).
- Views: `make views` built the netlist, abstract LEF, Liberty and SPEF at
  three corners (one session for each corner) and both SDC files from the
  final database of `route_13`.
- Integration notes and flow notes ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit 2e1db25 with an
  empty HOME passed 3 of 3 steps in 1,136 s (function 490 s, flow 540 s,
  early sign-off 106 s), run beside a full flow run at lower priority.
  The aim is 20 minutes.

Open:

- Setup: -0.613 ns on 9 endpoints, all in link 6's reader (`data_q`,
  `capture_valid_q` and `capture_half_q` through the pedestal select and
  threshold to `candidate_hits` and `hit_valid`). The placer leaves those
  registers 0.3 to 1.4 mm from the last gate of their input cone, towards
  the compactor, with up to seven repeaters between. Holding the settings
  at their banks overflowed channel A (run `place_04`). The ECO's
  register pull (commit 2e1db25) moves such registers onto their cones
  and met setup after two rounds on `route_12`'s database (0.017 ns on
  the flow's extraction, run `eco_08`); it has not been in a full run.
- Electrical: slew over on 112 pins at ss, 38 at tt and 4 at ff (worst
  2.286 ns), and one capacitance miss at ss on link 6's reader wire that
  the pull takes out. On the flow's extraction the misses lie on 24 nets:
  two clock nets (the `pclk` net that crosses the south bank row, the
  south region's root), seven long wires of link 6's reader, and signal
  wires behind ECO buffers at bank corners that run through the 90 um
  channels between the banks, beside the clock hub and spine. Halfway
  buffers (`route_12`), a second round (`eco_06`) and buffers at the bank
  corners (`eco_07`, in `route_13`) took the count at ss from 482
  (`signoff_04`) to 237 (`signoff_05`) and 112 (`signoff_06`);
  repeaters on long clock wires were not taken (`cts_12`).
- Clock tree insertion and skew: `clk` insertion 5.180 to 6.158 ns and
  skew 0.978 ns at ss on sign-off's parasitics, against 3.5 and 0.6 ns.
  The branches and legs of 1 to 2 mm that one buffer drives from the
  hub, and the upper nets of the south region's tree, route up to twice
  their Steiner length round the banks. Insertion has been missed by
  eight trees (`cts_02`, `cts_03`, `cts_04`, `route_07`, `route_09`,
  `route_10`, `route_12`, `route_13`) and stays listed with its best
  figure (5.008 to 6.028 ns, `signoff_02`); neither the tree builder's
  options nor a buffer every 500 um along the branches shortened it (run
  `cts_10`).
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths). Three
  estimates have missed it (rule-table RC, fitted RC on placement, fitted
  RC on global routes), so it stays listed with its best figure, 43.1% on
  route_03. On `signoff_06` it reads 38.5% at ss and 37.6% at ff, with 88
  and 92 of the worst 100 paths within 5%.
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
