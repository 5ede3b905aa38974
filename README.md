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

The design is **not signed off**. The last full sign-off record is of run
r07, which was rebuilt from an empty build folder and run through `signoff
run --record`: every check of function, logic, timing, layout and the
decks passes except the slew limit on 54 enable pins of the split clock
gates (electrical), which stands in `signoff/pending`. Our own clock tree
limits and the specification's hold margin are missed as well. The fix of
the slew miss (a slew margin in the repair at global route, and faster
thresholds for the drivers of any slew miss left on the routed wires) is
committed. Run r09 rebuilt the design with it through global routing; its
detailed route was slower than r07's (passes of 1 h 9 min and 1 h 39 min)
and was stopped in its third pass with 4,036 violations after the second
(`runs/r09_rebuild.rst`). The
kit-update ECO stages, their sign-off configuration and the hand-off views
are written, and have not yet run on a frozen database that passes.

## Targets and results

All figures are of run r07 (2026-12-24, flow scripts as of commit
`0877569`, final stage with `FLOW_ECO=0`), from `signoff run signoff/kfit.toml
-j 14 --record` on extracted parasitics unless the row names our own script.

| target | limit | result |
|---|---|---|
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV | 880 MHz (1.1364 ns), 30 ps kept for the kit update | +51.6 ps (func and shift) |
| hold at FF | 0, and 15 ps kept by the specification | +7.3 ps at FF, +19.7 ps at SS |
| scan shift mode, both clocks 10 ns | met | setup +3.27 ns, hold +7.3 ps |
| timing checks (slack, clocks, corners, parasitics, sdc, constrained, exceptions) | pass | all pass |
| electrical | pass | capacitance and port buffers pass; slew fails on 54 clock gate enable pins (0.353 ns against 0.32 ns) |
| triplets per 88-cycle window (`LANES` = 2) | 56 | 56 (bench `test=workload`) |
| fixed latency | at most 264 cycles | 252 cycles (bench) |
| bench, coverage, mutants | every run passes; 90% lines and branches | 15 of 15; 100% lines, 99.0% branches; mutants 28 of 30 and 17 of 20 |
| gate-level bench, equivalence, RTL comparison | pass | pass |
| utilization after scan and global placement | 56% | 55.93% (`scripts/utilization.tcl`); 64.06% routed |
| outline | 1.4:1, fixed at RTL freeze | die 241.542 x 172.53 um (41,673 um2), core 235.494 x 168.21 um |
| cells | limits file | 137,999 synthesized, 152,863 placed |
| SLVT share | at most 35% of cells | 4.0% (`scripts/slvt_share.tcl`) |
| routing | signals on M1 to M7, no router violation | M2 to M7, 604 mm; 0 violations; routing rules pass |
| static IR drop | at most 2% per rail | 1.59% (11.1 mV) at 60.7 mW on the workload |
| DRC, LVS | no class of error beyond a stock block's | pass |
| clock tree (`scripts/clock_tree.tcl`) | insertion under 400 ps, skew under 114 ps | insertion 300.9 to 404.2 ps, skew 152.0 ps |
| scan shift simulation (`scripts/scan_shift.sh`) | every chain shifts | 8 of 8 chains, no mismatch |
| pins, chains, wire layers (`scripts/check_floorplan.py --final`) | plan | pass (after the chain walk was deepened; see below) |
| four-state run (`scripts/four_state.sh`) | no unknown control output | pass |

The run records are in `runs/` (`runs/r07_closure.rst` for r07), and
`runs/signoff.csv` holds the recorded figures of r07.

## Known items

- The block synthesizes to about 138,000 cells against the 50,000 of the
  plan, mostly because each lane has its own tail with eight multipliers and
  the sorter keeps and merges two lists. The RTL stays at two tails for
  release 1.0, and the area recovery estimated in the specification ("RTL
  freeze and size", about 17% of the cell area) is the first job after it.
- Detailed routing needs about 49 GB whatever its thread count (r07: 48.9 GB
  at 10 threads, 2 h 21 min). This 48 GB machine finished it on a 32 GB swap
  file made by hand; the route stage stops early below 56 GB of memory and
  swap (`scripts/route_memory.sh`).
- At one lane the triplet cap is 27, not the 29 of the requirements (see
  the specification, "Triplet cap and throughput"); the design uses two lanes.

## Open items

- Slew on the enable pins of the split clock gates (54 pins at SS in r07).
  The repair at global route now keeps 15% off the slew limit, and the
  repair stage on the routed database gives the driver of any net still
  over the limit a faster threshold of the same layout, without new wires
  (`flow/eco_swaps.tcl`; on r07's wires that left no slew miss, run r08
  record). r09 has not reached sign-off, so the fix is not yet shown by
  `signoff`.
- Clock tree limits: insertion 404 ps against 400, skew 152 ps against 114
  (r07). Five structures were tried (runs/r07_closure.rst); the worst pair
  is a flop launching into a clock gate's enable, since the gate's pin is
  clocked ahead of its flops.
- Hold at FF is +7.3 ps (r07) against the specification's 15 ps margin;
  sign-off passes at 0. Only new buffers can add hold here, and their
  incremental route runs over the whole die: on r07 it stopped three times
  with DRT-1231 on untouched nets and was given up after 3 h 29 min (run r08
  record). The repair stage therefore adds buffers only with
  `KFIT_ECO_REROUTE=1`. A higher hold margin at global route (23 ps) found
  11,419 endpoints to repair and was dropped (run r09 record).
- The kit-update ECO (`make eco`, `signoff/kfit_eco.toml`, `make
  frozen-check`, `make banned-count`, `make views-eco`) has not run to its
  end. A timing probe of r07 on the updated kit read setup at SS +18.2 ps
  and hold at FF +8.6 ps, and `make banned-count` on r07 counted 33 SLVT
  scan flops, 0 xp33 and 0 three-input stack cells (run r08 record).
- Release 1.0 is not cut: it needs both sign-off runs to pass.
- CI took 35 minutes at the last landing, over the 20-minute aim.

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
