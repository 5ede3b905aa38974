# Voussoir-KFIT

Voussoir-KFIT is the mass-constrained kinematic fit engine of a Level-1
topology trigger ASIC, one of four engines behind the crossing
demultiplexer. Each event of up to 12 trigger objects arrives on a 64-bit
stream every 88 cycles of the 880 MHz core clock. The block forms every pair
mass, fits up to 56 three-object hypotheses with one pair constrained to a
resonance mass on two fit lanes, and sends the four candidates with the
lowest chi-square 252 cycles after the event started. It is implemented flat
on ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with seven SRAMs.

![placed layout](runs/placed.png)

The design is **not signed off**. The flow has been run through the clock
tree. Routing, GDS and the whole sign-off run are the next work, and every
open item is listed under "Open items" below.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV | 880 MHz; placed WNS no worse than -0.057 ns | placed -0.007 ns (TNS -0.170 ns); after the clock tree -0.036 ns (TNS -2.74 ns) | r02, r03 (flow timer, placement parasitics) |
| `clk` hold at FF | 0 | +0.014 ns after the clock tree | r03 |
| scan shift mode, both clocks 10 ns | met | setup +3.28 ns, hold +0.015 ns after the clock tree | r03 |
| triplets per 88-cycle window (`LANES` = 2) | 56 | 56 | bench `test=workload` |
| fixed latency | at most 264 cycles | 252 cycles | bench `test=workload` |
| fit lanes | 1 to 3 | 2 | bench `test=workload` (INFO register) |
| utilization after scan and global placement | 56% | 55.5% | r02, `scripts/utilization.tcl` |
| outline | 1.4:1 | die 248.886 x 179.01 um, core 244.566 x 174.69 um | `flow/config.mk` |
| cells | planned 50,000 (specification's limit 100,000, at most 150,000 synthesized) | 148,006 | r01 |
| SLVT share | at most 35% of cells | 11.5% (20,086 of 175,332) after the clock tree | r03, `scripts/slvt_share.tcl` |
| static IR drop | at most 2% per rail | estimate 2.50% VDD, 2.26% VSS at default activity, over the limit | r04, `scripts/ir_drop.tcl` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 100% lines, 99.0% branches; 28 of 30 and 17 of 20 | `signoff run --only bench,coverage,mutants` |

The run names refer to `runs/README.md`. Routed and sign-off figures do not
exist yet.

## Open items

- Setup misses by 36 ps after the clock tree, on the first stage of the
  pipelined multipliers in the lane tails (r03). The fix is in the RTL: the
  first stage should end in carry-save form.
- The first static drop estimate (r04, default activity, not the workload)
  is 2.50% on VDD and 2.26% on VSS, over the 2% limit.
- Routing, GDS and a whole `signoff run` have not been run on
  this design yet. Until then the layout, timing, power, IR-drop, DRC and LVS
  checks of `signoff` stand as not run.
- At one lane the triplet cap is 27, not the 29 of the requirements: one
  lane's slots fragment so that 29 triplets drift five cycles an event later
  (see the specification, "Triplet cap and throughput"). The design is built
  with two lanes, where the cap of 56 holds.
- Synthesis gives about 148,000 cells at two lanes, about three times the
  planned 50,000. Each lane holds 15 multipliers of 17 to 25 bits, and every
  flop maps to a flop with an inverting output. One lane would be nearer the
  planned size but cannot meet the locked throughput goal, so `LANES` is 2.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `kfit.sv` is the top |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking top-level bench and the four-state Icarus bench |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/` | model tests, bench vectors (`tests/cases/`) and the check cases of the flow scripts |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, scan and clock hooks |
| `scripts/` | utilization, placed-design and floorplan checks, four-state run |
| `signoff/` | sign-off configuration and the specification's limits |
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
make final         # through routing to GDS
make signoff       # everything from a clean checkout, then signoff run and our own checks
```

`make ci` is what `.ci/run` calls. It takes about 45 minutes on 8 cores, most
of it synthesis and global placement.
