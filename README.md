# Manatee-EVB

Manatee-EVB is the link error-recovery and reorder unit of a hadron
calorimeter back end, built for the sky130hd library. It takes eight
48-bit front-end links at 80.16 MHz, checks and aligns each link's
frames, stores them by bunch number in one 512x32 SRAM bank per link,
reads all banks in step at a programmed latency, subtracts pedestals,
applies thresholds, and sends the surviving hits four to a word on a
64-bit valid/ready stream. Configuration, status and counters sit behind
a 25 MHz APB port.

![Placed layout](doc/images/layout.png)

The picture shows the placed block of run `route_05`: eight banks in rows
of 3, 2 and 3, the link front ends along the north edge, each reader and
its pedestal and threshold registers along its bank's read edge, read
control and the registers at the east end of the middle row, and the
compactor in the east strip.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/). The sign-off figures (run `signoff_01`) come from the
layout of the frozen RTL of commit 6b6c0d1 and the flow of commit 40761f3.
Since then the RTL registers the register-file access in the core domain
(commit b7d7e32), and the layer RC, scan stitch, route and ECO stages
have changed. The newest layout run, `route_05`, is `make signoff` from a
clean clone, last at commit e9605d9. It stopped in antenna repair on the
global routes, before detailed routing, so no sign-off run has judged the
current RTL and flow yet, and its figures are flow estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 46,771 synthesized (46,554 at RTL freeze) | `route_05` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -6.704 ns extracted (missed); -2.344 ns on global-route estimates after repair on the new RTL | `signoff_01`, `route_05` |
| Hold, tt and ff | slack >= 0 | -0.147 ns tt, -0.120 ns ff (missed); +0.083 ns at ff on global-route estimates | `signoff_01`, `route_05` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained and `sdc` pass; `scan_out[1]` missed by 0.188 ns, since +5.733 ns on placement estimates | `signoff_01`, `scan_02` |
| Insertion delay from the corner pin | <= 3.5 ns | 3.660 to 4.806 ns extracted (missed); 3.208 to 3.717 ns on fitted placement estimates | `signoff_01`, `route_05` |
| Skew with SRAM clock pins | <= 0.6 ns | 1.146 ns extracted (missed); 0.509 ns on fitted placement estimates | `signoff_01`, `route_05` |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | sign-off reads 0.578 ns on 2 of 475 (missed); 0.085 ns on placement estimates | `signoff_01`, `route_05` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 280.9 ps, 179 of 10,449 pins (missed) | `signoff_01` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 1d053b9 |
| Scan | four chains within 5%, lockups at clock changes | chains open and close on plain `clk` registers, two lockup latches round the `pclk` group; shift simulation passes all four | `scan_02` |
| Signal layers | met1 to met4 | 13,588 router violations after four passes (missed); global route of the new RTL 12 overflows after repair | `route_03`, `route_05` |
| Antennas | none | 435 nets over (missed) | `signoff_01` |
| Static IR drop | <= 3% per rail | 0.47% on each rail (8.5 mV) | `signoff_01` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 43.1% of nets, 68 of 100 paths with the fitted RC on global routes (missed) | `rcfit_01` |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | 1.74 ns optimistic at ss with the fitted RC, was 6.914 ns (missed) | `rcfit_01` |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload` |
| Bank read to header | <= 6 cycles | 5 | bench `workload` |
| Truncated crossings in the workload | 0 | 0 | bench `workload` |

## Status

The block is **not signed off**. The first full pass (run `route_03`,
sign-off run `signoff_01`) reached GDS and gave SIGNOFF FAIL. Its misses
stand in [signoff/pending](signoff/pending) with their figures and the
fix that has landed for each. None of those fixes has been judged by
`signoff` yet.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links. After `signoff_01` the register-file access moved into
  the core domain, with a register at each link's settings, and the read
  slot difference is formed one cycle earlier (review rows T1 and T2). A
  separate review of the change against the specification found no fault.
- Testbench of eleven self-checking runs, passing, with line coverage
  99.35% and the mutant bars passing (30 of 30 over all modules, 18 of 20
  in control logic). New runs drive every 16-bit counter to saturation and
  reset each domain into every core cycle of a transfer.
- Layer R and C fitted to this block's extraction and generated into the
  tech set-up (run `rcfit_01`). The old placement estimate read the LEF's
  met2 values, which gave most of its error.
- Scan chains that open and close on plain `clk` registers (run
  `scan_02`), with the chain check failing its bad inputs.
- Shift mode: the reset bound is one shift period, and the clock-tree stage
  repairs hold in shift mode in a session of its own.
- Route stage with repair on the global routes and the detailed router run
  to its own end, and an ECO stage that repairs slew, capacitance, setup
  and hold on extracted parasitics.
- Integration notes and flow notes ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit 1d053b9 with an
  empty HOME passed 3 of 3 steps in 742 s.

Open:

- Sign-off of the current RTL and flow. Run `route_05` stopped with
  GRT-0232 in antenna repair on the global routes, which cleared the
  allow-congestion setting and then met the 12 overflows that the route
  had let through. The repair is now given `-allow_congestion` (not yet
  run). That repair also took 40 minutes, against 6 for the timing repair
  before it.
- Setup: on global-route estimates after repair, route_05 misses by
  2.344 ns at `access_rdata`, from the captured access address through the
  register read multiplexer of `config_regs`. The address is captured two
  core cycles before `access_rdata` loads and held until the next access.
  A trial two-cycle exception on route_05's global-route database took
  the worst slack only to -1.950 ns, now from a link's registered read
  word into `access_rdata`, which is a true single-cycle path across the
  die, and from the address into the counters (-0.847 ns). The exception's
  assertion must sit in the RTL, since `signoff` allows no bench that
  reaches inside the design. Neither is committed. The read words need
  one more register stage or placement beside `config_regs`.
- Clock tree: the tree of `cts_02` stays. A tree built by structure
  (`cts_03`) brought skew to 0.640 ns (from 1.593 ns) and met clock-pin
  slew on the same fitted placement estimates, but its 36 equal-length
  legs overflowed global routing (`route_04`). Insertion misses 3.5 ns on
  both.
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths).
- Detailed routing, antennas, DRC and LVS of the new layout.
- The stage margins are not yet refitted to the new estimates.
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
