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

Run r16 (2026-12-26) rebuilt both databases from a clean checkout of
commit `8e44850` with an empty build folder (`runs/r16_release.rst`). The
frozen database came out as r15's and r13's (the same DEF and netlist) and
gave **SIGNOFF PASS** for `signoff/kfit.toml` (original kit) in both modes
at every corner, and `signoff run --release` passed on it. The kit-update
ECO replaced the 377 AOI211 and AOI221 cells that the stack rule bans, left
0 banned instances and meets every timing target on the update's Liberty
copies (setup at SS +21.6 ps, hold at FF +15.07 ps). Its route held every
untouched net, and the new repair of that route in rounds did not
converge, so the run stopped it after the second round's database, which
the rest of the ECO used. Its sign-off (`signoff/kfit_eco.toml`)
**fails** on 6 corner-spacing violations between new and held wires
(against 197 in r15), and its frozen check's logic and clock tree items
are open as tool items. Release 1.3 is therefore not cut, and release 1.2
(run r13, commit `e5739cf`, release note in `doc/release.rst`) stays the
last release; its ECO database was made under the earlier, narrower
reading of the ban and holds the 377 cells.

After run r16 the repair rounds were changed: a marker that two checks
have found becomes a routing blockage for the round's route, and a net
that cannot leave a blockage is held in a further try. In trials on r16's
build, from the second round's database, this took the new markers from 11
to 10, 2, 1 and 0 in four rounds. No stage run has gone through every round with it yet,
and no sign-off has read a database that it made, so the figures below
stay r16's. The remap now also reads the global route's overflow (0 on
M2 to M7 in r16's remap database).

The design is **not signed off** in the full sense of the requirements:
besides the ECO's routing, one of our own scripts fails, the clock tree
misses its insertion and skew limits. Both stand in `signoff/pending`.

## Targets and results

Figures are of run r16 (2026-12-26, commit `8e44850`, from an empty
build folder), from `signoff run signoff/kfit.toml --record` on the frozen
database and `signoff run signoff/kfit_eco.toml --record` on the ECO
database, both on extracted parasitics, unless the row names our own
script. The frozen figures equal r13's and r15's.

| target | limit | frozen database (original kit) | ECO database (updated kit) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks; `--release` from the project's checkout PASS, 29 checks (lock and record compared) | **FAIL**: routing fails (6 violations); frozen open (tool items, see below); 26 checks pass |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV | 880 MHz (1.1364 ns); 30 ps kept on the frozen design for the update | +48.7 ps (func) | +21.6 ps (func) |
| setup at TT and FF (func) | met | +326.6 ps, +372.0 ps | +317.3 ps, +370.2 ps |
| hold (func and shift) | met at every corner; 15 ps at FF kept by the specification | FF +15.0 ps, TT +19.5 ps, SS +20.9 ps | FF +15.07 ps, TT +19.6 ps, SS +20.9 ps |
| scan shift mode, both clocks 10 ns | met | setup +3.27 ns at SS, hold as func | setup +3.25 ns at SS, hold as func |
| timing checks (slack, clocks, corners, parasitics, sdc, constrained, exceptions) | pass | all pass; paths through the tables are estimates, since their timing views are typical only | all pass; same note |
| electrical | pass | pass; worst slew 0.259 ns at FF (limit 0.32 ns) | pass; worst slew 0.269 ns at FF |
| static IR drop, workload activity | at most 2% per rail | VDD 1.57%, VSS 1.59% (11.1 mV); an estimate, since the tables count only the power that their Liberty and the limits file state | VDD 1.57%, VSS 1.59% (11.1 mV); same note |
| banned cells of the kit update under the stack rule (`make banned-count`) | 0 on the ECO database | 409: 32 SLVT scan flops, 170 AOI211x1, 207 AOI221x1 | 0 |
| outline, pins, tables, grid kept by the ECO | unchanged | - | `[frozen]` outline, ports, pins, pin order, placement and grid layers pass; logic and clock tree open (tool items); all of `[frozen]` passes on the kit's Liberty (`make eco-kit-checks`); `make frozen-check`: 7 macros and 119,045 supply shapes equal the start |
| triplets per 88-cycle window (`LANES` = 2) | 56 | 56 (bench `test=workload`) | same RTL |
| fixed latency | at most 264 cycles | 252 cycles (bench) | same RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 15 of 15; 100% lines, 99.0% branches; mutants 93.3% (28 of 30), control 85% (17 of 20) | same |
| gate-level bench, equivalence, RTL comparison | pass | pass; equivalence and RTL comparison with `scan_en` and `scan_mode` at 0 only, `scan_out` not compared | pass, against the RTL synthesized on the updated kit (`make eco-ref`, 138,333 cells); same note |
| utilization after scan and global placement | 56% | 55.93% (`scripts/utilization.tcl`); 64.10% routed | 64.13% routed |
| outline | 1.4:1, fixed at RTL freeze | die 241.542 x 172.53 um (41,673 um2), core 235.494 x 168.21 um | same |
| cells | limits file (100,000); 50,000 planned | 137,999 synthesized and 152,958 placed, against the 50,000 planned | 153,335 placed (377 more), against the 50,000 planned; 138,333 synthesized on the updated kit |
| SLVT share | at most 35% of cells | 4.0% (6,122 cells) | 4.2% (6,396 cells) |
| routing | signals on M1 to M7, no router violation | M2 to M7, 605 mm; 0 violations; routing rules pass | **fail**: 605 mm; 6 corner-spacing violations (M2 5, M4 1) between new and held wires |
| DRC | no class of error beyond a stock block's | pass on 90 of the die's 450 windows (sampled); 74,922 markers in 16 rules that stock blocks break too, not judged; tables as black boxes | pass on the same sampled windows; 75,189 markers in 17 stock rules, not judged; same note |
| LVS | no class of error beyond a stock block's | pass; asap7 has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted; tables as black boxes | pass; same note |
| power (workload) | reported | 60.7 mW; an estimate, as the tables' power is only what their Liberty and the limits file state | 60.8 mW; same note |
| clock tree (`scripts/clock_tree.tcl`) | insertion under 400 ps, skew under 114 ps | **fail**: insertion 301.2 to 405.1 ps, skew 153.0 ps | **fail**: insertion 308.6 to 414.2 ps, skew 155.3 ps |
| scan shift simulation (`scripts/scan_shift.sh`) | every chain shifts | 8 of 8 chains | 8 of 8 chains |
| pins, chains, wire layers (`scripts/check_floorplan.py --final`) | plan | pass | pass |
| four-state run (`scripts/four_state.sh`) | no unknown control output | pass | same RTL |

The frozen database's flops are 20,348 LVT, 790 RVT (559 of them swapped
for hold on the routed database) and 32 SLVT, and one leaf clock buffer
went from LVT to SLVT for hold. The ECO database has no SLVT flop: its 32
SLVT flops went to LVT in place, and in r16 fourteen launching flops went
to RVT for hold (four in r15, whose ECO route differed after the repair
rounds). The run records are in `runs/` (`runs/r16_release.rst` for r16),
and `runs/signoff.csv` holds the recorded figures of r16 for both
configurations.

## Known items

- The block synthesizes to about 138,000 cells against the 50,000 of the
  plan, mostly because each lane has its own tail with eight multipliers and
  the sorter keeps and merges two lists. The RTL stays at two tails for
  releases 1.0 to 1.2, and the area recovery estimated in the specification ("RTL
  freeze and size", about 17% of the cell area) is the first job after it.
- Detailed routing needs about 42 GB. Run r14 routed the block on
  jemalloc (Debian's `libjemalloc2`) with no swap on this machine of 47 GiB:
  42.4 GB at its peak, inside the second pass, 1 h 39 min at 14 threads,
  and the same routed database as r13 byte for byte. Under the C library's
  allocator the router kept the memory of its finished workers and needed
  49.0 GB (r13), more than the machine holds (run r14 record). The route
  stage checks for jemalloc and for 44 GiB of memory and swap before the
  router starts (`scripts/route_memory.sh`, fault cases in `make
  route-memory-faults`).
- At one lane the triplet cap is 27, not the 29 of the requirements (see
  the specification, "Triplet cap and throughput"); the design uses two lanes.
- The kit update bans AOI and OAI cells with three-input stacks, a stack
  being a chain of transistors in series. An AOI or OAI cell whose name
  gives the group sizes g1 to gk has a stack of the largest group in one
  network and of k in the other, and it is banned when either is 3 or more.
  That leaves AOI21, AOI22, OAI21 and OAI22, and bans AOI211 and AOI221, of
  which the frozen database holds 377 (170 AOI211x1, 207 AOI221x1). AO and
  OA cells and NAND3 and NOR3 are not named and stay allowed. The ECO
  replaces each banned instance by two allowed cells of the same function
  beside it and routes only the nets it touched (physical design notes,
  "Kit-update remap").
- Sign-off's frozen check reads its start, the frozen database, with the
  ECO's corner Liberty, which lacks the banned cells that the start holds
  (377 AOI211 and AOI221, 32 SLVT flops). Its logic and clock tree items
  therefore stay open on the ECO configuration as tool items in
  `signoff/pending`, so the ECO's verdict can be no better than SIGNOFF
  OPEN, and `signoff run --release`, which allows nothing open, cannot pass
  on it. `make eco-kit-checks` runs the same check on the kit's own
  Liberty, which describes both databases. Equivalence, size and the
  gate-level runs read the RTL synthesized again on the updated kit (`make
  eco-ref`) and pass on the copies (run r16: equivalence 6 of 6 items,
  the gate-level runs 22 of 22).

## Open items

- ECO routing: the route of the touched nets holds every other net as
  special wiring, and the router does not check corner spacing and
  end-of-line rules against special wiring, so it ends clean by its own
  count while the router's check with every net plain, like sign-off,
  finds such violations between new and held wires (212 in runs r15 and
  r16). `make eco-route-fix` repairs them in rounds. In run r16 the
  rounds, which also released the nets near markers that came back, left
  212, 41, 11, 16 and 22 new markers and did not converge; the rest of the
  ECO went on from the second round's database, on which sign-off finds 6
  corner-spacing violations. That database is not a release. Most markers
  left are corner spacings at cell pins that the router lays the same way
  whenever it routes those nets again. The rounds now turn a marker that
  two checks have found into a routing blockage for the round's route,
  and hold a net that cannot leave a blockage in a further try. In trials
  on r16's build after the run, from the second round's database, that
  took the new markers from 11 to 10, 2, 1 and 0 in four rounds
  (`doc/physical.rst`); no stage run has yet gone through every round
  with it, and no sign-off has read a database that it made.
  A plain route is no way out either: over the routed ECO database
  (trial after r15) its first pass took 21 min and left 3,579
  violations, and from the remap's database, where only the touched nets
  lack wires (trial after r16), 44 min and 6,245, so it works over the
  whole die. Keeping the neighbours of the routed nets plain (every net
  within 0.2 um of their guides, 26,492 nets) took 33 min a round and
  left 17 and then 13 new markers (trials after r16).
- The ECO's global route is now judged on overflow as well: the remap
  reads it by layer from the GCell grid and stops on any (0 on M2 to M7
  in r16's remap database, read after run r16; `make eco-overflow-fault`).
  No release run has yet run the remap with this reading.
- Clock tree limits: insertion 405 ps against 400, skew 153 ps against 114
  (r16, frozen database, as in r11 to r15). Five structures were tried
  (run r07 record); the worst pair is a flop launching into a clock
  gate's enable, since the gate's pin is clocked ahead of its flops.
- The slew miss of r10 (`net6871`) is gone in r11, but the net kept its 89
  loads: its new global route, not the larger margin, took it down (run
  r11 record). Sign-off's worst slew is 46 ps inside the limit.
- CI aims at 20 minutes. The last landing (commit `4b1e856`) passed in
  21 min 36 s (1,296 s), over the aim; the one before it (commit
  `35b3310`) in 19 min 31 s. The commits of r15 and r16 change no stage
  that CI runs. A rehearsal of commit `71f63af` ended with every part
  passing, in 26 min 10 s on a machine shared with two other jobs (run r16
  record). Floorplan and global
  placement now leave out the flow's metrics report, which writes no
  database: a rehearsal of `.ci/run` from a clean clone of commit
  `d9e6698` with an empty environment, on the idle build machine, passed in
  19 min 3 s, against 20 min 8 s for commit `cd80e63`, and its databases
  through global placement equal r13's byte for byte. The flow part sets
  its length: synthesis takes 5 minutes, floorplan 1 and global placement
  11, then the early sign-off and the placed-design checks, side by side,
  under 2. The bench part runs in about 8 minutes on its own 7 cores beside
  them. Shorter would need other synthesis or placement settings, and with
  them every database after placement would change.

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
Python 3 with pytest, jemalloc (Debian's `libjemalloc2`, for detailed
routing), and `signoff`, the project's sign-off command, which
the checks below need.

```
make ci            # the test command: model tests, bench, coverage and mutants, four-state run,
                   # flow through global placement, its checks, and signoff --early
make gplace        # synthesis, floorplan, scan insertion, global placement
make place         # detailed placement
make cts           # clock gate split, clock tree and repair
make grt           # global route and repair
make route         # detailed route and fill cells (needs jemalloc and 44 GiB of memory and swap)
make final         # repair on the routed database (threshold swaps for slew and hold), final report and GDS
                   # (FLOW_ECO=0 skips the repair; KFIT_ECO_REROUTE=1 lets it add buffers and reroute)
make eco           # kit-update ECO on a copy of the frozen database: flop swaps, AOI/OAI stack remap with
                   # routing of the touched nets only and rounds of route repair (44 GiB of memory and
                   # swap), repair, final report, GDS
make eco-ref       # the RTL synthesized on the updated kit, the ECO's reference for equivalence
make signoff       # everything from a clean checkout, both signoff runs and our own checks
make views         # hand-off views of the frozen database in build/views/frozen
make views-eco     # hand-off views of the ECO database in build/views/eco, on the updated kit
make kit-check     # the kit update applied into build/kit and checked against the kit
make banned-count  # banned-cell count of a database by class (BANNED_ODB=...)
make frozen-check  # macros and supply shapes of the ECO database against its start
make eco-kit-checks # sign-off's frozen check on the ECO database with the kit's own Liberty
```

Each own check has a fault case that it must fail on: `make
flow-check-faults`, `scan-shift-fault`, `kit-check-fault`,
`banned-count-fault`, `frozen-check-fault`, `views-fault`,
`route-memory-faults`, `eco-route-fix-fault` (the ECO's route repair
must fail when its rounds run out with new markers left) and
`eco-overflow-fault` (the remap's overflow reading must stop the step when
one GCell's usage is raised above its capacity).

`make ci` is what `.ci/run` calls; it runs the bench, coverage, mutants
and four-state part beside the flow, on CPUs 0 to 6, and once the placed
database is written, the early sign-off beside the placed-design checks.
It fails when any part fails (each part's failure was tried with a target
that does not exist). `make signoff` runs
`signoff run signoff/kfit.toml` and `signoff run signoff/kfit_eco.toml`
side by side (every check, both modes, every corner) and then our own
checks: the scan shift simulation, the four-state Icarus run, the clock tree
limits, the SLVT share, and utilization, pin edges, chains and wire layers
of the routed database; on the ECO database the same checks but the
four-state run, the banned-cell count, the frozen macro and grid check and
`make eco-kit-checks` (`make eco-checks`). The block is flat, so there is no flat-timing
script. `build/` should be a link to a scratch folder outside the checkout.
