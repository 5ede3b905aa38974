# Voussoir-KFIT

Voussoir-KFIT is the mass-constrained kinematic fit engine of a Level-1
topology trigger ASIC, one of four engines behind the crossing
demultiplexer. Each event of up to 12 trigger objects arrives on a 64-bit
stream every 88 cycles of the 880 MHz core clock. The block forms every pair
mass, fits up to 56 three-object hypotheses with one pair constrained to a
resonance mass on two fit lanes, and sends the four candidates with the
lowest chi-square 252 cycles after the event started. It is implemented flat
on ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with seven SRAMs.

![routed layout, signal metal M2 to M7](runs/routed.png)

The design is **not signed off**, and release 1.0 is not cut. Run r10
rebuilt it from an empty build folder (commit `f0b95c9`, 2026-12-25) and
ran `signoff run --record` on both databases. Every check of function,
logic, timing, layout and the decks passes on both, except the slew limit
on one net (`net6871`, a buffer that placement repair put on 89 loads): 26
inputs over 0.32 ns at FF on the frozen database, and at every corner on
the ECO database, whose kit update adds wire capacitance. The ECO run gave
SIGNOFF OPEN with that item in `signoff/pending`, and so did a second run
on the frozen database (the first had started with two stale rows of r07 in
the pending list and gave SIGNOFF FAIL; `runs/r10_release.rst`).
Our own clock tree limits and the specification's hold margin of 15 ps at
FF, which three attempts have missed, stand in the pending list as well.
The kit-update ECO has run: the banned cells are gone, setup at SS keeps
+18.3 ps on the updated kit, and the outline, pins, tables and grid of the
frozen database are unchanged.

## Targets and results

Figures are of run r10 (2026-12-25, flow scripts of commit `f0b95c9`),
from `signoff run signoff/kfit.toml --record` on the frozen database and
`signoff run signoff/kfit_eco.toml --record` on the ECO database, both on
extracted parasitics, unless the row names our own script.

| target | limit | frozen database (original kit) | ECO database (updated kit) |
|---|---|---|---|
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV | 880 MHz (1.1364 ns); 30 ps kept on the frozen design for the update | +51.2 ps (func) | +18.3 ps (func) |
| setup at TT and FF (func) | met | +326.7 ps, +373.2 ps | +314.9 ps, +371.3 ps |
| hold (func and shift) | met at every corner; 15 ps at FF kept by the specification | FF +7.4 ps, TT +18.5 ps, SS +20.3 ps | FF +11.3 ps, TT +19.0 ps, SS +20.4 ps |
| scan shift mode, both clocks 10 ns | met | setup +3.26 ns at SS, hold as func | setup +3.25 ns at SS, hold as func |
| timing checks (slack, clocks, corners, parasitics, sdc, constrained, exceptions) | pass | all pass | all pass |
| electrical | pass | capacitance and port buffers pass; slew fails on 26 inputs of one net at FF (0.329 ns against 0.32 ns) | slew fails on the same net at SS (26, 0.327 ns), TT (23) and FF (41, 0.336 ns) |
| static IR drop, workload activity | at most 2% per rail | VDD 1.57%, VSS 1.59% (11.1 mV) | VDD 1.57%, VSS 1.59% (11.1 mV) |
| banned cells of the kit update (`make banned-count`) | 0 on the ECO database | 33 SLVT scan flops | 0 |
| outline, pins, tables, grid kept by the ECO | unchanged | - | `[frozen]` passes; `make frozen-check`: 7 macros and 119,045 supply shapes equal the start |
| triplets per 88-cycle window (`LANES` = 2) | 56 | 56 (bench `test=workload`) | same RTL |
| fixed latency | at most 264 cycles | 252 cycles (bench) | same RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 15 of 15; 100% lines, 99.0% branches; mutants 93.3% (28 of 30), control 85% (17 of 20) | 15 of 15; coverage and mutants as frozen |
| gate-level bench, equivalence, RTL comparison | pass | pass | pass |
| utilization after scan and global placement | 56% | 55.93% (`scripts/utilization.tcl`); 64.07% routed | 64.07% routed |
| outline | 1.4:1, fixed at RTL freeze | die 241.542 x 172.53 um (41,673 um2), core 235.494 x 168.21 um | same |
| cells | limits file | 137,999 synthesized, 152,897 placed | 152,897 placed |
| SLVT share | at most 35% of cells | 4.0% (6,128 cells) | 4.0% (6,095 cells) |
| routing | signals on M1 to M7, no router violation | M2 to M7, 604 mm; 0 violations; routing rules pass | same wires |
| DRC, LVS | no class of error beyond a stock block's | pass | pass |
| clock tree (`scripts/clock_tree.tcl`) | insertion under 400 ps, skew under 114 ps | insertion 301.2 to 406.0 ps, skew 152.9 ps | insertion 308.2 to 414.4 ps, skew 154.9 ps |
| scan shift simulation (`scripts/scan_shift.sh`) | every chain shifts | 8 of 8 chains, no mismatch | 8 of 8 chains, no mismatch |
| pins, chains, wire layers (`scripts/check_floorplan.py --final`) | plan | pass | pass |
| four-state run (`scripts/four_state.sh`) | no unknown control output | pass | same RTL |

The run records are in `runs/` (`runs/r10_release.rst` for r10), and
`runs/signoff.csv` holds the recorded figures of r10 for both
configurations.

## Known items

- The block synthesizes to about 138,000 cells against the 50,000 of the
  plan, mostly because each lane has its own tail with eight multipliers and
  the sorter keeps and merges two lists. The RTL stays at two tails for
  release 1.0, and the area recovery estimated in the specification ("RTL
  freeze and size", about 17% of the cell area) is the first job after it.
- Detailed routing needs about 47 GB (r10: 47.2 GB at 10 threads, 2 h 44
  min). Fewer threads or another allocator barely change it: at 10% of the
  first pass, 4 threads, two malloc arenas and jemalloc held 12.2 to 13.4 GB
  against 14.5 GB at 10 threads. This 48 GB machine finished it on a 32 GB swap file made by hand, and the route stage stops
  early below 56 GB of memory and swap (`scripts/route_memory.sh`). A
  machine without swap cannot route the block.
- At one lane the triplet cap is 27, not the 29 of the requirements (see
  the specification, "Triplet cap and throughput"); the design uses two lanes.
- The kit update's ban of AOI and OAI cells with three-input stacks is read
  as the cells with an input group of three. A wider reading would also ban
  AOI211 and AOI221, which the database holds (377 in r07) and which have
  no allowed cell of the same function (integration notes, "Known
  limitations and open items").

## Open items

- Slew on `net6871`: 26 inputs at FF over 0.32 ns (worst 0.329 ns) on the
  frozen database, and 26 at SS, 23 at TT and 41 at FF (worst 0.336 ns) on
  the ECO database. Its driver is a BUFx8 that placement repair put on 89
  loads, and the repair on the routed wires already gave it the fastest
  threshold. The flow sets no fanout limit, so the next run needs one (or
  a split of this net) before global routing. The slew misses of r07, on
  the enables of the split clock gates, are gone since the repair at global
  route keeps 15% off the limit.
- Clock tree limits: insertion 406 ps against 400, skew 153 ps against 114
  (r10, frozen database). Five structures were tried (runs/r07_closure.rst);
  the worst pair is a flop launching into a clock gate's enable, since the
  gate's pin is clocked ahead of its flops.
- Hold at FF is +7.4 ps on the frozen database (r10) against the
  specification's 15 ps margin; sign-off passes at 0. Three attempts have
  missed it: buffers with an incremental route over the whole die (stopped
  three times with DRT-1231 on untouched nets, run r08), a 23 ps margin at
  global route (11,419 endpoints to repair, run r09), and slower thresholds
  (the worst hold paths hold only RVT cells or none, run r09). The ECO
  database reads +11.3 ps, since the update's wires are heavier.
- Release 1.0 is not cut, and `signoff run --release` was not run, since
  both databases have the open slew item.
- CI took 49 minutes at the last landing, over the 20-minute aim.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `kfit.sv` is the top |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level bench, the four-state Icarus bench and the scan shift bench |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/` | model tests, bench vectors (`tests/cases/`) and the check cases of the flow scripts |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, scan and clock hooks |
| `scripts/` | utilization, placed-design and floorplan checks, four-state run, scan shift simulation, clock tree and SLVT checks, hand-off views, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, arithmetic, physical design, verification, review |
| `runs/` | runs table, run records and layout pictures |

## Build and test

The tools are those installed on the build machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with pytest, and `signoff`, the project's sign-off command, which
the checks below need.

```
make ci            # the test command: model tests, bench, coverage and mutants, four-state run,
                   # flow through global placement, its checks, and signoff --early
make gplace        # synthesis, floorplan, scan insertion, global placement
make place         # detailed placement
make cts           # clock gate split, clock tree and repair
make grt           # global route and repair
make route         # detailed route and fill cells (needs 56 GB of memory and swap)
make final         # repair on the routed database, final report and GDS
                   # (FLOW_ECO=0 skips the repair; KFIT_ECO_REROUTE=1 lets it add buffers and reroute)
make eco           # kit-update ECO on a copy of the frozen database: swap, repair, final report, GDS
make signoff       # everything from a clean checkout, both signoff runs and our own checks
make views         # hand-off views of the frozen database in build/views/frozen
make views-eco     # hand-off views of the ECO database in build/views/eco, on the updated kit
make kit-check     # the kit update applied into build/kit and checked against the kit
make banned-count  # banned-cell count of a database by class (BANNED_ODB=...)
make frozen-check  # macros and supply shapes of the ECO database against its start
```

Each own check has a fault case that it must fail on: `make
flow-check-faults`, `scan-shift-fault`, `kit-check-fault`,
`banned-count-fault`, `frozen-check-fault` and `views-fault`.

`make ci` is what `.ci/run` calls. `make signoff` runs `signoff run
signoff/kfit.toml` and `signoff run signoff/kfit_eco.toml` (every check,
both modes, every corner) and then our own checks: the scan shift simulation, the four-state Icarus run, the clock tree
limits, the SLVT share, and utilization, pin edges, chains and wire layers
of the routed database; on the ECO database the same checks but the
four-state run, the banned-cell count and the frozen macro and grid check
(`make eco-checks`). The block is flat, so there is no flat-timing
script. `build/` should be a link to a scratch folder outside the checkout.
