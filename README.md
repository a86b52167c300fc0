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

The picture shows the final database of run `route_25`, the first
layout of the repaired RTL (commit 08cf7af, design review rows R1 to R6)
to reach finish, with no ECO round: eight banks in rows of 3, 2 and 3,
the link front ends along the north edge, each reader and its settings
between its bank's read edge and the compactor, and the compactor in the
east strip, where the routing is densest.

## Targets and results

The targets of the specification are listed against the measured figures
below. Every figure names the run that gave it, and the runs are recorded
in [runs/](runs/).

**The layout figures of the table are of the RTL before the repairs.**
After `route_16`, four faults seen at the block's ports were repaired in
the RTL (design review rows R1 to R4), the reading of that repair added
R5, and a fault of R5's repair seen at the ports added R6. The repaired
RTL, at commit 08cf7af, passes the bench, coverage and the mutant bars
(rows marked 08cf7af below), and its synthesis gives the cell and
utilization rows. Its first finished layout, `route_25`, is not signed
off and has no ECO round; its sign-off figures stand in the table after
this one and are not a hand-off. The last full sign-off run of the
previous RTL, `signoff_08`, judged the
final database of run `route_16`: `make signoff` in a clean clone, begun
at commit c11d85f and pulled twice to flow-only commits (6d83302,
7c70101) between stops, so that every stage up to the route stage ran at
c11d85f, whose inputs for them commit 7c70101 leaves unchanged, and the
ECO stages and all after them at 7c70101 (run record
`runs/route_16_setup_met.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Links | 8 to 10, nearest 40,000 cells | 8 links | `synth_01` |
| Cells | about 40,000 (ceiling 80,000) | 57,357 synthesized at 08cf7af; 46,849 in `route_16`, whose size check passes | `route_20`; `route_16`, `signoff_08` |
| Setup, ss_100C_1v60 with OCV, 12.475 ns | slack >= 0 at sign-off | met: 0.008 ns at `link[6].u_reader/hit_valid[0]` (no margin left); 3.097 ns at tt, 4.371 ns at ff | `signoff_08` |
| Hold, every corner, both modes | slack >= 0 | met: 0.371 ns at ss, 0.157 ns at tt, 0.101 ns at ff | `signoff_08` |
| Port budgets | link 5.6, out 5.0, ready 6.2, APB 16 ns | constrained, `sdc` and exceptions pass | `signoff_08` |
| Insertion delay from the corner pin | <= 3.5 ns | 5.023 to 6.015 ns at ss on sign-off's parasitics (missed); 1.846 to 2.192 ns at ff | `signoff_08` (`make check-clock`) |
| Skew with SRAM clock pins | <= 0.6 ns | 0.991 ns at ss (missed), 0.346 ns at ff | `signoff_08` (`make check-clock`) |
| Port registers from the mean arrival | <= 0.4 ns (plan), 0.5 ns (sign-off) | `clk` 0.355 ns at ss and 0.096 ns at ff by the plan's check, met; sign-off's clock checks pass; `pclk` met at every corner | `signoff_08`, `make check-clock` |
| Clock-pin slew at typical | <= 150 ps (sign-off) | met (clocks passes) | `signoff_08` |
| Outline | about 4:3 at 45% | core 2853.84 x 2137.92 um, 45.1%, fixed at RTL freeze | `place_03` |
| Starting utilization on that outline | 45% +- 1% (floorplan check) | 46.6% (0.4659) at 08cf7af (missed, listed open), 45.2% before the repairs | `route_20`, `synth_02` |
| Pins | links north in order, output east, APB and scan south | floorplan check passes | CI trial of 651bd78 |
| Scan | four chains within 5%, lockups at clock changes | 2,694, 2,694, 2,693 and 2,693 flops; the shift simulation passes all four chains on the final netlist; crossings passes; capture cycles and `scan_en` transitions are not timed, since both sign-off modes hold `scan_en` constant | `route_16` (`make scan-sim`), `signoff_08` |
| Signal layers | met1 to met4 | zero router violations; routing passes | `signoff_08` |
| Antennas | none | none | `signoff_08` |
| Slew and capacitance, every corner | slew 0.75 ns (SDC), capacitance as in Liberty | slew over on 40 pins at ss, 13 at tt, none at ff (worst 1.191 ns at `link[6].u_clock_gate.u_cell/CLK`; 37 of the 40 on clock nets), missed; capacitance met at every corner | `signoff_08` |
| LVS | clean | clean | `signoff_08` |
| DRC | no markers of the kit's deck | zero markers (density not checked by sign-off) | `signoff_08` |
| Static IR drop | <= 3% per rail | ir passes | `signoff_08` |
| Pre-route RC against extraction | 10% on 90% of nets, 5% on 100 paths | 39.4% of 19,245 nets and 83 of 100 paths at ss, 39.0% and 99 at ff (missed) | `signoff_08` (`make correlation`) |
| Slack after the tree against sign-off | never optimistic, <= 0.5 ns pessimistic | with the 0.33 ns margin 0.020 ns against 0.008 ns at ss, 0.012 ns optimistic (missed); 0.142 ns pessimistic at ff (met) | `signoff_08` (`make correlation`) |
| Crossing rate, Poisson mean 4 | <= 2.0 cycles per crossing | 2.0 at 08cf7af | bench `workload` |
| Bank read to header | <= 6 cycles | 5 at 08cf7af | bench `workload` |
| Truncated crossings in the workload | 0 | 0 at 08cf7af | bench `workload` |

The repaired RTL's finished layout, run `route_25` (clean clone of commit
84d0f65 through the tree stage, global-route and route stages at
2379a05, no ECO round), judged by the full sign-off run `signoff_09`
(SIGNOFF FAIL: 24 checks passed, `antenna`, `slack`, `clocks` and
`electrical` failed; run record `runs/route_25_route_session.rst`):

| Target | Specification | `route_25`, `signoff_09` |
| --- | --- | --- |
| Setup, ss_100C_1v60 with OCV | slack >= 0 | -0.951 ns on 6 endpoints, tns -3.182 ns, worst `link[5].u_writer/expected_slot[4]` (missed); 2.117 ns at tt, 2.893 ns at ff |
| Hold, every corner, both modes | slack >= 0 | met: 0.275 ns at ss, 0.042 ns at tt, 0.033 ns at ff |
| Clock-pin slew at typical | <= 150 ps | 167.3 ps on 1 of 12,828 pins (missed) |
| Slew and capacitance, every corner | slew 0.75 ns, capacitance as in Liberty | slew over on 571 pins at ss, 99 at tt and 45 at ff (worst 2.988 ns); capacitance over on 11, 10 and 9 pins (worst a bank 4 read data pin, 257.4 fF) (missed) |
| Antennas | none | 2 nets over the ratio (missed) |
| Routing, DRC, LVS | clean | zero router violations, zero DRC markers (density not checked), LVS clean |
| Function on the final netlist | bench, equivalence | bench, gate simulation, `rtl`, `equiv`, mutants and coverage pass; the scan shift simulation passes all four chains |
| Static IR drop, power | <= 3% per rail | 0.60%; 163.18 mW on the workload |
| Clock insertion, skew, port registers (`make check-clock`) | 3.5 ns, 0.6 ns, 0.4 ns | at ss 4.854 to 5.656 ns, 0.802 ns and 0.441 ns (all three missed); at ff 2.046 ns, 0.287 ns and 0.157 ns (met) |
| Correlation (`make correlation`) | 10% on 90% of nets, 5% on 100 paths, tree slack never optimistic | 38.1% and 98 paths at ss, 38.0% and 91 at ff; the tree stage 0.958 ns optimistic at ss (all missed) |
| Reset check (`make reset-xcheck`) | outputs known after reset | passes on the synthesized and the final netlist |

## Status

The block is **not signed off**. The RTL was repaired after the last
signed-off attempt (design review rows R1 to R6). Its first finished
layout, `route_25`, has no ECO round, and its full sign-off run
`signoff_09` gave SIGNOFF FAIL with 24 checks passed: setup at ss
(-0.951 ns), two antenna nets, one clock pin's slew at tt, and slew and
capacitance at every corner fail, while DRC, LVS, routing, hold, gate
simulation, `rtl` and `equiv` pass. So the repairs are in a finished
layout, but the block handed over is still that of `route_16`, whose
sign-off stands where `signoff_08` left it: SIGNOFF FAIL with 26 checks
passed, `slack`
failing only on a pending row that no longer matched a failure, and
`electrical` open. With that row taken out (commit be2660a), a run of
`slack` and `electrical` alone on the same database passed `slack` (45
of 45) and left `electrical` open. The misses of that layout stand in
[signoff/pending](signoff/pending) with their figures: electrical (slew,
mostly on clock nets), the project's clock insertion, skew and
correlation checks, and, for the repaired RTL, the starting utilization.
The electrical rows are keyed to the slew items at ss and tt that
`signoff_08` failed, so that capacitance, fanout and fast-corner slew
fail a run instead of reporting under them; on `signoff_09` capacitance
and fast-corner slew fail with no row, and the rows keep `signoff_08`'s
figures until a layout of the repaired RTL is the hand-off.

Release 1.0, tagged `v1.0` on commit 14f35ab, hands on the layout, views
and figures of `route_14` and `signoff_07` at flow version 1.0, not
signed off, as the [release notes](doc/release_notes.rst) say. The
commits after it change the ECO rounds (flow versions 1.1, 1.3 and 1.4),
the counters' clear in the RTL (commit 921cfec, review row T4), the
placement stage (flow version 1.2), the RTL repairs of rows R1 to R6 and
the records. Neither `route_16` nor the repaired RTL is released; the
release notes describe 1.0 and list the faults that it carries. Layout
and sign-off figures in this README come from `signoff_08` on commit
7c70101 unless a row names another run, those of `route_25` and
`signoff_09` from the flow of commit 2379a05 on the RTL of 08cf7af, and function figures of the
repaired RTL from commit 08cf7af and the CI trials of commits 327100e
and 0736308, whose RTL and testbench are those of this commit.

For release 1.0, the release bars, `signoff run signoff/manatee_evb.toml --release` on the
same final database in the clone of 64a32c5, gave SIGNOFF FAIL with 27
checks passed: slack and electrical fail, since the release bars allow
nothing open, and the record of `runs/signoff.csv` passes.

Flow version 1.0 is the flow inputs of commit 2e1db25, unchanged up to
64a32c5: the tree stage's margin refitted to 0.33 ns (design plan,
section 13.3), a clock gate clone for every group of a gate's registers
(run `cts_11`), and the ECO in two rounds with long-wire buffers at the
bank corners (run `eco_07`) and the pull of each register at a setup miss
onto the last gate of its input cone (run `eco_08`). In `route_14` the
pull moved nine registers of link 6's reader by 355 to 1,392 um and took
setup at ss from -0.613 to -0.159 ns. Flow version 1.1 (commit 7104563) adds two rules
to the ECO rounds (implementation flow, section 6.3), described under
Open below.

Closed (layout, sign-off and own-check items are those of `route_16` and
its RTL, commit 7c70101; function items are of the repaired RTL where
they say so):

- Specification, plan, review table and the two Murphi models.
- RTL at 8 links, with the register-file access in the core domain and
  the read-slot difference formed one cycle earlier (review rows T1 and
  T2). Bench, gate simulation, equivalence, the crossing search and the
  mutant bars pass on the `route_14` layout (`signoff_07`). Since then
  the write clear of each counter selects the result after the
  saturating step, so that the address decode stays off the carry chain
  (review row T4, from `signoff_07`'s `word_count[28]` miss). Bench,
  coverage and mutants pass on it, and bench, gate simulation, `rtl`,
  `equiv`, `crossings` and the mutant bars pass on the `route_16` layout
  (`signoff_08`).
- RTL repairs of design review rows R1 to R6 (RTL of commit 08cf7af): a
  record of the slots each link wrote in the lap in place of the warm
  restart on a gap, cancel and return in place of truncation below
  `LAG_LIMIT` (and the configuration bound 228), `FRAME_ERR` judged with
  the settled lock state, the highest lag stepped with the lag, the
  return of a cancelled crossing kept across an event-builder disable,
  and held copies of `LATENCY` and `LAG_LIMIT` for the owed reads and the
  front ends' write windows, with an enable that waits for them. Each has
  a directed bench run that fails on the RTL before it and passes after
  it (`late_gap`, `burst_reserve`, `frame_error`, `status_lag`,
  `disable_cancel`, `disable_latency`, `late_window`).
- The bank pipeline model with the owed reads, the held values, the
  windows on the held `LATENCY` and the enable wait passes at 5,310,924
  states, and all 22 bad variants of both models fail (`make model` and
  `make model-variants` at commit 86afced, models section 4).
- Testbench of twelve self-checking entries, six of them with directed
  runs chained after them, passing in the CI trial of commit 327100e
  with line coverage 99.39% and branch coverage 98.79%, and the mutant
  bars passing (29 of 30 over all modules, 19 of 20 in control logic). The
  run `late` reads back slots that late frames wrote and catches the
  mutant on the `result_own` enable. The run `saturate` also drives every
  link's `LOCK_LOST` past 65,535, which catches a wrapping `LOCK_LOST`
  that the counter change of row T4 drew as a mutant. Two mutants
  survive. The control survivor (the `result_bad` enable inverted) moves
  a set bit between the Bad and Dropped flags of a crossing that is not
  good, which no port shows. The other (the set term of link 7's slot
  record inverted) sets the bit of the slot last written one cycle late
  and keeps it set while the link is disabled. Every read of a bunch
  follows the clear of its slot in that lap, and a link reads stale for
  256 crossings after an enable, so no port shows it either. Both are
  arguments from the specification, not proofs.
- Layer R and C fitted to this block's extraction (run `rcfit_01`).
- Port registers within sign-off's 0.5 ns of their mean at every corner
  (`signoff_08`; by the plan's check `clk` 0.355 ns at ss), with a clock
  gate clone for every group of a gate's registers (run `cts_11`).
- Setup at every corner (0.008 ns at ss, no margin), hold at every
  corner in both modes, antennas, capacitance and clock-pin slew at
  typical (`signoff_08`).
- Routing, DRC (zero markers), LVS, parasitics, crossings, IR drop,
  power (149.59 mW on the workload), port budgets and the constraints
  checks (`signoff_08`).
- The project's own checks within `make signoff` of `route_16`: the scan
  shift simulation passes all four chains of the final netlist, the
  four-state reset check passes on the synthesized and the final netlist,
  the port registers lie within the plan's 0.4 ns of their mean (0.355 ns
  at ss), slack after the tree is 0.142 ns pessimistic at ff, and the
  scan, clock, reset and correlation checks each failed their bad input.
  Clock insertion and skew at ss, the net and path parts of the
  correlation check, and slack after the tree at ss fail (below).
- Views: `make views` built the netlist, abstract LEF, Liberty and SPEF at
  three corners (one session for each corner) and both SDC files from the
  final database of `route_16`.
- Integration notes, flow notes and release notes
  ([doc/integration.rst](doc/integration.rst),
  [doc/flow.rst](doc/flow.rst),
  [doc/release_notes.rst](doc/release_notes.rst)).
- CI: a trial of `.ci/run` from a clean clone of commit 71857c9 with an
  empty HOME passed 3 of 3 steps in 1,167 s (function 399 s, flow 687 s,
  early sign-off 81 s), at the lowest priority beside the project's own
  checks of a layout run; the commits after it change the README and run
  records only, and the aim of 20 minutes is met. The floorplan check
  reports the starting utilization as listed open.

Open:

- Layout of the repaired RTL (08cf7af): `route_25` reached finish, the
  views and sign-off with no ECO round (`signoff_09`, table above). Its
  route stage converged once the antenna rounds' incremental reroute had
  40 congestion rounds (commit 49f3968): with two, the reroute had sent
  four nets that gained a diode straight across SRAMs, and the first
  round did not converge in `route_24` or in `route_25`'s first run. Its
  first ECO round repaired setup on its estimate (0.018 ns) but read
  -2.645 ns on extraction, through a routed detour on the worst path
  (55 changed nets over twice their pin span, 50 mm beyond), and was not
  kept; a round not kept also drops its antenna repair, which leaves the
  route stage's two antenna nets. Setup at ss misses by 0.951 ns on six
  endpoints, four of them in `link[5].u_writer`, whose start and slot
  decode paths run through chains of repair buffers inside the writer.
  The next steps are the ECO round's detours, the antenna repair of a
  dropped round, and the writer's buffer chains; until then the
  hand-off stays `route_16` (commits c11d85f and 7c70101). Of the
  project's own checks on `route_25`, the scan shift simulation and the
  reset check pass, and the clock check's port registers (0.441 ns at
  ss) fail where `signoff_08` passed them, besides the clock and
  correlation misses listed below.
- The testbench's reference model lets the write windows follow
  `LATENCY` again at a `STATUS` read that shows reading stopped and the
  compactor empty, which can come up to five boundaries before the
  RTL's copies follow. No bench run sends a late frame in that gap, so a
  fault there would not be seen.
- Starting utilization of the repaired RTL: 46.6% (0.4659, `route_20`)
  on the outline fixed at RTL freeze, against 45% +- 1%. The written
  record adds 2,048 flip-flops, and those with one gate a bit and the
  read selection already exceed the band; the banks have no free write
  cycle or bit to hold it. Two forms were synthesized (0.4677 and
  0.4652 before the other repairs, 0.4657 before row R6's copies), and
  the miss is listed in
  [signoff/pending](signoff/pending), where the floorplan check reads it.
- The electrical pending rows name the slew items at ss and tt that
  failed on `signoff_08`. Whether they cover every failing item of the
  repaired RTL's layout, and nothing else, needs that layout's sign-off
  run.
- Setup is met at sign-off with no margin: 0.008 ns at ss on
  `signoff_08` (`route_16`), where `signoff_07` missed by 0.159 ns. Three
  changes closed it: the RTL of review row T4, the register pull at
  placement (flow 1.2, run `place_05`), and an ECO global route that no
  longer sends the round's new nets on detours (flow 1.3, run `eco_15`)
  with the long-wire buffers of one bank corner spread out (flow 1.4, run
  `eco_16`). Any later change to the layout can take it below zero, so
  it stays here until a run shows margin.
- Electrical: slew over 0.75 ns on 40 pins at ss, 13 at tt and none at
  ff (worst 1.191 ns at `link[6].u_clock_gate.u_cell/CLK`, `signoff_08`).
  37 of the 40 pins are on clock nets (clock pads and link clock gates
  behind the north gates, the `pclk` entry, a channel root, with their
  antenna diodes) and 3 on signal nets. Five attempts on the signal nets
  (halfway buffers in `route_12`, a second round in `eco_06`, buffers at
  the bank corners in `eco_07` and `route_13`, a third round in `eco_09`,
  changed nets routed from their pins in `eco_10`) took them from 482
  pins (`signoff_04`) to 98 (`signoff_07`), and flow 1.3 and 1.4 to 3;
  the clock nets' slew shares its cause with the insertion miss below,
  and stays listed with this figure.
- Clock tree insertion and skew: `clk` insertion 5.023 to 6.015 ns and
  skew 0.991 ns at ss on sign-off's parasitics (`signoff_08`), against
  3.5 and 0.6 ns.
  The branches and legs of 1 to 2 mm that one buffer drives from the
  hub, and the upper nets of the south region's tree, route up to twice
  their Steiner length round the banks. Insertion has been missed by
  ten trees (`cts_02`, `cts_03`, `cts_04`, `route_07`, `route_09`,
  `route_10`, `route_12`, `route_13`, `route_14`, `route_16`) and stays listed with
  its best figure (5.008 to 6.028 ns, `signoff_02`); neither the tree
  builder's options nor a buffer every 500 um along the branches
  shortened it (run `cts_10`).
- Correlation: per-layer unit R and C cannot put 90% of nets within 10% of
  extraction on this block (79.3% at best, on routed lengths). Three
  estimates have missed it (rule-table RC, fitted RC on placement, fitted
  RC on global routes), so it stays listed with its best figure, 43.1% on
  route_03. On `signoff_08` it reads 39.4% at ss and 39.0% at ff, with 83
  and 99 of the worst 100 paths within 5%. With the register pull now at
  placement (flow 1.2), slack after the tree is 0.020 ns against
  sign-off's 0.008 ns at ss: 12 ps optimistic, where the bound allows
  none, so the tree margin of 0.33 ns needs a refit of at least 12 ps.
  At ff it is 0.142 ns pessimistic (met).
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
| `make cts grt route eco finish views` | Clock tree, global route with its repairs, detailed routing, the two ECO rounds (`ECO_ROUNDS=0` skips them), fill and GDS, and the hand-off views (netlist, LEF, Liberty and SPEF for each corner, SDC) |
| `make signoff` | The full flow to GDS and the views, the full `signoff` run, and the project's own checks with their failing cases (hours, outside CI) |
| `make scan-sim`, `check-clock`, `reset-xcheck`, `correlation` | The project's own checks: scan shift through every chain, clock insertion and skew at each corner, the four-state reset check, and estimate against extraction |
| `make picture`, `make routed-picture` | The layout picture of the placed or the routed database |
| `make model`, `make queue-model` | The Murphi models and the queue sizing model (outside CI) |

`build/` holds every generated file and is never committed.
