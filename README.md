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

The picture shows the final database of run `route_27`: eight banks in
rows of 3, 2 and 3, the link front ends along the north edge, each
reader and its settings between its bank's read edge and the compactor,
and the compactor in the east strip, where the routing is densest.

## Targets and results

Layout and sign-off figures come from run `route_27`: the route stage
of `route_26` (an empty build folder at commit 80588b6, RTL of commit
08cf7af), one ECO round with the ECO script of commit 768b761, then
`make signoff ECO_ROUNDS=1` with its full sign-off run `signoff_11` and
the project's own checks on the same final database (run record
`runs/route_27_incremental_eco.rst`, which says how the run was put
together). The flow of this commit runs the same stages on the same
inputs (the ECO script's comments aside); it was not run from an empty
build folder. Function figures come from the CI trials named in their rows, whose RTL and
testbench are those of this commit. The runs are recorded in
[runs/](runs/).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 57,357 synthesized; the size check passes | `route_27`, `signoff_11` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | -0.735 ns on 10 of 26,229 endpoints, tns -2.745 ns, worst `link[5].u_writer/expected_slot[4]` (missed); 2.567 ns at tt, 3.545 ns at ff | `signoff_11` |
| Hold, every corner, both modes | slack >= 0 | met: 0.376 ns at ss, 0.129 ns at tt, 0.095 ns at ff | `signoff_11` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_11` |
| Insertion delay from the corner pin | <= 3.5 ns | 4.879 to 5.693 ns at ss (missed); at most 2.060 ns at ff | `route_27` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 0.814 ns at ss (missed), 0.292 ns at ff | `route_27` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | `clk` 0.447 ns at ss by the plan's check (missed), 0.160 ns at ff; sign-off's port-register items pass; `pclk` 0.248 ns | `route_27` (`make check-clock`), `signoff_11` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | met: the clock items pass | `signoff_11` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, fixed at RTL freeze | `place_03` |
| Starting utilization on that outline | 45% +- 1% (floorplan check) | 46.6% (0.4659) (missed) | `route_20` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 71857c9 |
| Scan | four chains within 5%, lockups at clock changes | 3,207, 3,207, 3,206 and 3,206 flops; the shift simulation passes all four chains on the final netlist; crossings passes; capture cycles and `scan_en` transitions are not timed, since both sign-off modes hold `scan_en` constant | `route_27` (`make scan-sim`), `signoff_11` |
| Signal layers | met1 to met4 | zero router violations; routing passes | `signoff_11` |
| Antennas | none | none (met) | `signoff_11` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 142 pins at ss, 33 at tt and 17 at ff (worst `link[7].u_bank/u_sram/addr0[2]`, 2.443 ns at ss); capacitance over on 1 pin at each corner (`link[3].u_bank/u_sram/dout1[31]`, 48.76 fF against 27.56 fF) (missed) | `signoff_11` |
| LVS | clean | clean | `signoff_11` |
| DRC | no markers of the kit's deck | zero markers (density not checked by sign-off) | `signoff_11` |
| Static IR drop | <= 3% per rail | 0.59% | `signoff_11` |
| Power | estimate | 163.30 mW on the workload | `signoff_11` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 37.6% of 22,573 nets and 99 of 100 paths at ss, 37.7% and 95 at ff (missed) | `route_27` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | 0.742 ns optimistic at ss, 0.491 ns at ff (missed) | `route_27` (`make correlation`) |
| Reset | outputs known after reset | passes on the synthesized and the final netlist | `route_27` (`make reset-xcheck`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 | bench `workload`, `signoff_11` |
| Bank read to header | <= 6 cycles | 5 | bench `workload`, `signoff_11` |
| Truncated crossings in the workload | 0 | 0 | bench `workload`, `signoff_11` |

The project's own checks (clock, correlation, scan shift and reset) ran
on `route_27`'s final database in the same `make signoff`.

## Status

The block is **not signed off**. On `route_27`, `signoff` passes 26
checks, antennas and the clock items among them, and `slack` and
`electrical` fail only on items listed in
[signoff/pending](signoff/pending), each with its figure and cause, so
the verdict is SIGNOFF OPEN (the groups with rows run again with these
rows on the same database; the full run's FAIL was against the rows of
80588b6). Those items are misses of the targets, not waivers. The ECO
round now routes globally only the nets that it touched (commit
768b761), and is kept on this layout for the first time since the
repairs of rows R1 to R6: setup at ss went from -0.951 to -0.735 ns,
antenna nets from 2 to 0, slew and capacitance violations from 582 to
143. The flow runs one round by default (`ECO_ROUNDS=1`); the second
round, on the first one's extraction, has no sign-off run yet.

Closed:

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links with the repairs of design review rows R1 to R6 (RTL of
  commit 08cf7af). Each repair has a directed bench run that fails on
  the RTL before it and passes after it (`late_gap`, `burst_reserve`,
  `frame_error`, `status_lag`, `disable_cancel`, `disable_latency`,
  `late_window`).
- The bank pipeline model with the owed reads, the held values, the
  windows on the held `LATENCY` and the enable wait passes at 5,310,924
  states, and all 22 bad variants of both models fail (`make model` and
  `make model-variants` at commit 86afced, models section 4).
- Testbench of twelve self-checking entries, six of them with directed
  runs chained after them: line coverage 99.39% and branch coverage
  98.79% (CI trial of commit 327100e), and the mutant bars pass (29 of
  30 over all modules, 19 of 20 in control logic). Two mutants survive.
  The control survivor (the `result_bad` enable inverted) moves a set
  bit between the Bad and Dropped flags of a crossing that is not good,
  which no port shows. The other (the set term of link 7's slot record
  inverted) sets the bit of the slot last written one cycle late and
  keeps it set while the link is disabled; every read of a bunch follows
  the clear of its slot in that lap, and a link reads stale for 256
  crossings after an enable, so no port shows it either. Both are
  arguments from the specification, not proofs.
- On `route_27`'s final database (`signoff_11`): bench, gate simulation,
  `rtl`, `equiv`, mutants and coverage; hold at every corner in both
  modes; antennas and clock-pin slew; routing, DRC, LVS, IR drop, port
  budgets and the constraints checks.
- Of the project's own checks (on `route_27`): the scan shift
  simulation passes all four chains of the final netlist, the
  four-state reset check passes on the synthesized and the final
  netlist, and each own check fails its bad input.
- Layer R and C fitted to this block's extraction (run `rcfit_01`).
- Views: `make views` builds the netlist, abstract LEF, Liberty and SPEF
  at three corners (one session for each corner) and both SDC files
  from the final database.
- CI: a trial of `.ci/run` from a clean clone of commit 71857c9 with an
  empty HOME passed 3 of 3 steps in 1,167 s (function 399 s, flow 687 s,
  early sign-off 81 s), and CI of commit 37e60ae passed (1,899 s); the
  commits after it change the ECO script (768b761), which no CI step
  runs, the ECO default, documents, run records and `signoff/pending`,
  and had no CI trial of their own. The
  floorplan check reports the starting utilization as listed open.

Open (each stands in [signoff/pending](signoff/pending)):

- Setup at ss: -0.735 ns on ten endpoints, worst from
  `u_bunch_counter/phase` to `link[5].u_writer/expected_slot[4]`. The
  bunch phase reaches each writer across the die through long-wire
  repair buffers, and inside the writer the start and slot decode run
  through chains of repair buffers (2.1 ns and 2.0 ns on the worst
  path). The ECO round repairs setup to 0.018 ns on its estimate; on
  the final database the placement estimate gives the same path
  0.437 ns against -0.735 ns extracted, since routed wires run round the
  congested global-route cells beside the banks (the global-route stage
  starts from 25,759 overflow and clears it by detours), which the
  estimate does not see.
- Slew and capacitance at every corner: 142, 33 and 17 pins over the
  slew limit at ss, tt and ff, and one SRAM read data pin (bank 3's
  `dout1[31]`) over its capacitance limit, all on routed detours of the
  same kind (run record `route_27`, section 6).
- Clock tree: `clk` insertion 4.879 to 5.693 ns and skew 0.814 ns at ss
  against 3.5 and 0.6 ns; the port registers 0.447 ns from the mean by
  the plan's check against 0.4 ns. The branches of 1 to 2 mm that one
  buffer drives from the hub route up to twice their Steiner length
  round the banks; ten trees have missed insertion, the best at 5.008
  to 6.028 ns (`signoff_02`).
- Correlation: per-layer unit R and C cannot put 90% of nets within 10%
  of extraction on this block (79.3% at best, on routed lengths); three
  estimates have missed it, the best at 43.1% (`rcfit_01`); on
  `route_27` 37.6% at ss. The tree stage's slack is 0.742 ns optimistic
  at ss and 0.491 ns at ff against sign-off.
- Starting utilization: 46.6% (0.4659, `route_20`) on the outline fixed
  at RTL freeze, against 45% +- 1%. The written record of the repairs
  adds 2,048 flip-flops, and those with one gate a bit and the read
  selection already exceed the band; the banks have no free write cycle
  or bit to hold it.
- The testbench's reference model lets the write windows follow
  `LATENCY` again at a `STATUS` read that shows reading stopped and the
  compactor empty, which can come up to five boundaries before the
  RTL's copies follow. No bench run sends a late frame in that gap, so a
  fault there would not be seen.
- SRAM timing and power rest on a typical-only model and are estimates.

Release 1.0, tagged `v1.0` on commit 14f35ab, hands on the layout,
views and figures of `route_14` and `signoff_07` on the RTL before the
repairs of rows R1 to R6, not signed off, as the
[release notes](doc/release_notes.rst) say. No later layout is released.

## Documents

| Document | Contents |
| --- | --- |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers and behaviour: the specification to verify from |
| [doc/plan.rst](doc/plan.rst) | Design plan: units, pipeline, bounds, queue sizing, floorplan, clock, budgets, sizes, outline |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | Murphi models of the link lock protocol and the bank pipeline |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: outline, pins, supplies, clock, budgets, resets, scan |
| [doc/flow.rst](doc/flow.rst) | The flow as a baseline for other blocks: tech set-up, cell lists, layer RC, margins, stages |
| [doc/release_notes.rst](doc/release_notes.rst) | Release notes: what release 1.0 contains, what is closed and what is open |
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
| `make cts grt route eco finish views` | Clock tree, global route with its repairs, detailed routing, the ECO rounds (one by default, `ECO_ROUNDS=2` adds the second, `ECO_ROUNDS=0` skips them), fill and GDS, and the hand-off views (netlist, LEF, Liberty and SPEF for each corner, SDC) |
| `make signoff` | The full flow to GDS and the views, the full `signoff` run, and the project's own checks with their failing cases (hours, outside CI) |
| `make scan-sim`, `check-clock`, `reset-xcheck`, `correlation` | The project's own checks: scan shift through every chain, clock insertion and skew at each corner, the four-state reset check, and estimate against extraction |
| `make picture`, `make routed-picture` | The layout picture of the placed or the routed database |
| `make model`, `make queue-model` | The Murphi models and the queue sizing model (outside CI) |

`build/` holds every generated file and is never committed.
