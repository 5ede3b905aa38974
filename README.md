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

The design is **not signed off**. Run r06 took it through the whole flow to
GDS, and `make signoff` ran end to end on it: `SIGNOFF FAIL`, 19 checks
passed, and equivalence, the RTL comparison, the gate-level bench, power,
IR drop, routing rules, DRC, LVS and the port buffers of `scan_out` failed,
as did our own clock tree limits. Every miss stands in `signoff/pending` with its
figure and is listed under "Open items" below.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV | 880 MHz (1.1364 ns) | +0.018 ns, functional mode | r06, `signoff run` (extracted) |
| hold at FF and SS | 0 | +0.006 ns at FF, +0.018 ns at SS | r06, `signoff run` |
| scan shift mode, both clocks 10 ns | met | setup +8.88 ns, hold +0.006 ns | r06, `signoff run` |
| timing checks of `signoff` (slack, clocks, corners, parasitics, sdc, constrained, exceptions) | pass | all pass; electrical fails on the unbuffered `scan_out` ports | r06, `signoff run` |
| triplets per 88-cycle window (`LANES` = 2) | 56 | 56 | bench `test=workload` on RTL |
| fixed latency | at most 264 cycles | 252 cycles | bench `test=workload` on RTL |
| fit lanes | 1 to 3 | 2 | bench `test=workload` (INFO register) |
| utilization after scan and global placement | 56% | 55.86% (62.49% routed) | r06, `scripts/utilization.tcl` |
| outline | 1.4:1, fixed at RTL freeze | die 241.542 x 172.53 um, core 235.494 x 168.21 um | `flow/config.mk`, derivation in `doc/physical.rst` |
| cells | limits file 100,000 planned, at most 150,000 synthesized | 137,582 synthesized, 150,738 routed | r06, `signoff run` (size) |
| SLVT share | at most 35% of cells | 4.0% (6,038 of 150,738) | r06, `scripts/slvt_share.tcl` |
| routing | M1 to M7 for signals, no overflow, no router violation | M1 to M7; global route without overflow; detailed route 0 violations | r06 |
| static IR drop | at most 2% per rail | not measured: the workload fails on the final netlist | r06 |
| DRC, LVS, routing rules | clean | 17 M2 shapes missing from the GDS; 32,000 deck markers in six rules; 37,000 router-rule markers, no wire has its patch | r06, `signoff run` |
| clock tree (own script) | insertion under 400 ps, skew under 114 ps | insertion 287 to 412 ps, skew 240 ps | r06, `scripts/clock_tree.tcl` |
| scan shift simulation (own script) | every chain shifts | 8 of 8 chains, no mismatch | r06, `scripts/scan_shift.sh` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 15 of 15 items; 100% lines, 99.0% branches; mutants pass | r06, `signoff run` |
| bench on netlists (gatesim) | every run passes | synthesized netlist: all pass; final netlist: all fail (gated seed table clock) | r06, `signoff run` |

The run names refer to `runs/README.md`.

## Open items

- Equivalence and the gate-level bench fail on the r06 layout. The clock
  hook that hangs each SRAM on the register tree chose, for the lane 0 seed
  table, a leaf behind the lane tail's clock gate. The hook now takes only
  ungated leaves (`flow/post_cts.tcl`), but the clock tree and every later
  stage have not been run again with it. Power and IR drop need the
  workload on the final netlist, so they are not measured either.
- The RTL comparison (`rtl`) finds 166 registers and 109 macro inputs whose
  next state differs from the RTL; only the lane 0 seed table is explained.
- Routing, DRC and LVS: 17 wires or vias on M2 of the database are missing from the
  GDS, and about 32,000 markers stand in six rules that stock blocks do not
  break (V1 enclosure by M2, corner spacing on M2 and M3). The ECO stage wrote
  the routed database after extraction, which drops the router's patches.
  `flow/eco.tcl` now hands an unrepaired database on as a file; not yet run.
- `scan_out[0]` to `scan_out[7]` have no output buffer (electrical).
- The clock tree misses our own limits: `clk` insertion reaches 412 ps and
  the skew is 240 ps, between the core reset synchronizer and a clock gate
  that the tree builder clocks from a tree of its own.
- Setup closes with 18 ps, short of the 30 ps margin that the specification
  keeps for the kit-update ECO, and hold at FF with 6 ps.
- The repair branch of the ECO stage stops with RSZ-0074 in this OpenROAD on
  a small trial block, so a routed database that misses timing cannot yet be
  repaired by script (`FLOW_ECO=0` bypasses the stage).
- The outline is derived for RTL freeze; the limits file does not hold it yet.
- At one lane the triplet cap is 27, not the 29 of the requirements (see
  the specification, "Triplet cap and throughput"); the design uses two lanes.
- Detailed routing needs about 46 GB at 14 threads; it runs at 10 threads
  and took 104 minutes, and a whole `make signoff` takes about three hours on
  this machine. CI takes about 45 minutes, over the 20-minute aim.
- The kit-update ECO has not been started.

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
in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 with
pytest, and `signoff`, the project's sign-off command, which the checks
below need.

```
make ci            # the test command: model tests, bench and mutants, four-state run,
                   # flow through global placement, its checks, and signoff --early
make gplace        # synthesis, floorplan, scan insertion, global placement
make place         # detailed placement
make cts           # clock tree and repair
make grt           # global route and repair
make route         # detailed route and fill cells
make final         # ECO stage, final report and GDS
make signoff       # everything from a clean checkout, then signoff run and our own checks
make views         # hand-off views in build/views (GDS, LEF, netlist, SPEF, Liberty, SDC)
make scan-shift    # scan shift simulation of the final database (scan-shift-fault: its fault case)
```

`make ci` is what `.ci/run` calls. It takes about 45 minutes on 8 cores, most
of it synthesis and global placement. `make signoff` runs `signoff run
signoff/kfit.toml` (every check, both modes, every corner) and then our own
checks: the scan shift simulation, the four-state Icarus run, the clock tree
limits, the SLVT share, and utilization, pin edges, chains and wire layers
of the routed database. The block is flat, so there is no flat-timing
script. `build/` should be a link to a scratch folder outside the checkout.
Detailed routing needs about 46 GB at 14 threads and runs at 10.
