# Runs

One row a run that decided something. Setup figures are at the SS corner
(0.63 V, 100 C) with 5% OCV and the locked uncertainties, from the flow's own
timer with placement or global-route parasitics, except the sign-off row,
which is `signoff run` on extracted parasitics; hold is at the FF corner. A dash marks a
figure that the run did not reach.

| run | stage reached | WNS (ns) | TNS (ns) | hold WNS (ns) | overflow | DRC | cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|
| r01 | synthesis, 148,006 cells | - | - | - | - | - | 21,300 | [r01](r01_first_synthesis.rst) |
| r02 | global placement, 55.5% | -0.137 | -12.30 | - | - | - | 21,796 | [r02](r02_first_placement.rst) |
| r02 | detailed placement with repair | -0.007 | -0.170 | -0.284 (ideal clocks) | - | - | 23,996 | [r02](r02_first_placement.rst) |
| r03 | clock tree with repair, func | -0.036 | -2.74 | +0.014 | - | - | - | [r02](r02_first_placement.rst) |
| r04 | global route of r03 | - | - | - | 0 | - | - | [r04](r04_first_global_route.rst) |
| r05 | detailed placement, 55.29% | -0.038 | -13.22 | - | - | - | 21,690 (global placement) | [r05](r05_first_full_pass.rst) |
| r05 | clock tree with repair | -0.055 | -5.42 | +0.013 | - | - | - | [r05](r05_first_full_pass.rst) |
| r05 | global route, stopped in repair | -0.091 (before repair) | - | - | 0 | - | - | [r05](r05_first_full_pass.rst) |
| r06 | detailed placement, 55.86% | +0.002 | 0 | - | - | - | 20,197 (global placement) | [r06](r06_carry_save_to_gds.rst) |
| r06 | clock tree with repair | -0.012 | -0.012 | +0.014 | - | - | - | [r06](r06_carry_save_to_gds.rst) |
| r06 | global route with repair | +0.008 | 0 | +0.014 | 0 | - | 24,756 (with tables) | [r06](r06_carry_save_to_gds.rst) |
| r06 | detailed route, GDS, sign-off (extracted) | +0.018 | 0 | +0.006 | 0 | 0 router; drc 32,025 markers in 6 rules | 24,756 (with tables) | [r06](r06_carry_save_to_gds.rst) |
| r07 | detailed placement, 55.93% | +0.008 | 0 | - | - | - | 20,225 (global placement) | [r07](r07_closure.rst) |
| r07 | clock tree with repair, 648 gates, 13,047 hold buffers | -0.021 | -0.042 | +0.014 | - | - | - | [r07](r07_closure.rst) |
| r07 | global route with repair | +0.011 | 0 | +0.015 | 0 | - | 25,377 (with tables) | [r07](r07_closure.rst) |
| r07 | detailed route 0 violations (2 h 21 min, 48.9 GB), GDS, sign-off (extracted) | +0.052 | 0 | +0.007 | 0 | 0 router; drc 0 beyond stock rules | 23,287 cells, 1,931 tables | [r07](r07_closure.rst) |
| r08 | repair on r07's routed database, stopped in the incremental route (DRT-1231 three times, 3 h 29 min, 47.4 GB) | +0.052 (extracted, before repair) | 0 | +0.007 extracted; +0.015 after hold repair, not routed | - | - | - | [r08](r08_eco.rst) |
| r09 | global route with repair, slew margin 15% | +0.011 | 0 | +0.015 | 0 | - | - | [r09](r09_rebuild.rst) |
| r09 | detailed route stopped in its third pass (4,036 violations after the second; passes of 1 h 9 min and 1 h 39 min; 48.0 GB) | - | - | - | - | - | - | [r09](r09_rebuild.rst) |
| r10 | global route with repair, slew margin 15% (every stage as r09) | +0.011 | 0 | +0.015 | 0 | - | - | [r10](r10_release.rst) |
| r10 | detailed route 0 violations (2 h 44 min, 47.2 GB), repair (1 threshold swap), GDS, sign-off of the frozen database (extracted, SIGNOFF OPEN) | +0.051 | 0 | +0.007 | 0 | 0 router; drc passes (74,938 markers of stock rules) | 23,291 cells, 1,931 tables | [r10](r10_release.rst) |
| r10 | kit-update ECO (33 SLVT scan flops swapped in place), sign-off on the updated kit (extracted, SIGNOFF OPEN) | +0.018 | 0 | +0.011 | 0 | 0 router; drc passes (74,938 markers of stock rules) | 23,450 cells, 1,931 tables | [r10](r10_release.rst) |
| r11 | global route with repair, slew margin 30% (stages before it as r10) | +0.011 | 0 | +0.015 | 0 | - | - | [r11](r11_release.rst) |
| r11 | detailed route 0 violations (2 h 5 min at 14 threads, 48.8 GB), GDS, sign-off of the frozen database (extracted, SIGNOFF PASS) | +0.049 | 0 | +0.007 | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r11](r11_release.rst) |
| r11 | kit-update ECO (32 SLVT scan flops swapped in place), sign-off on the updated kit (extracted, SIGNOFF PASS) | +0.020 | 0 | +0.010 | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r11](r11_release.rst) |
| r12 | repair on r11's routed database with 559 launching flops swapped to RVT for hold, GDS, sign-off of the frozen database (extracted, SIGNOFF PASS) | +0.049 | 0 | +0.0149 (one endpoint under 15 ps) | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r12](r12_hold_swaps.rst) |
| r12 | kit-update ECO of r12's frozen database (32 SLVT scan flops swapped in place), sign-off on the updated kit (extracted, SIGNOFF PASS) | +0.020 | 0 | +0.0141 | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r12](r12_hold_swaps.rst) |
| r13 | one make signoff from an empty build folder: stages to detailed route as r11 (0 violations, 1 h 40 min at 14 threads, 49.0 GB), repair with 559 flops to RVT and one leaf clock buffer to SLVT for hold, GDS, sign-off of the frozen database (extracted, SIGNOFF PASS) | +0.049 | 0 | +0.0150 (none under 15 ps) | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r13](r13_empty_build.rst) |
| r13 | kit-update ECO (32 SLVT scan flops swapped in place, 3 launching flops to RVT for hold), sign-off on the updated kit (extracted, SIGNOFF PASS) | +0.020 | 0 | +0.0150 (none under 15 ps) | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r13](r13_empty_build.rst) |
| r14 | detailed route of r13's global-route database on jemalloc, swap off: 0 violations (1 h 39 min at 14 threads, 42.4 GB against r13's 49.0 GB), routed database byte for byte r13's, later stages kept; sign-off of both databases (extracted, SIGNOFF PASS, figures equal to r13's) | +0.049 | 0 | +0.0150 (none under 15 ps) | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r14](r14_route_memory.rst) |
| r15 | frozen stages from an empty build folder (commit `35b3310`): every database up to the final one equal to r13's byte for byte (detailed route 0 violations, 2 h 2 min at 14 threads, 40.2 GB); sign-off of the frozen database (extracted, SIGNOFF PASS) | +0.049 | 0 | +0.0150 | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r15](r15_release.rst) |
| r15 | kit-update ECO under the stack rule (commit `23cccc7`): 32 SLVT flops swapped in place, 377 AOI211 and AOI221 replaced by 754 allowed cells, 3,092 nets routed with every other net held (0 router violations, 11 min 26 s, 43.1 GB), 4 flops to RVT for hold; sign-off on the update's Liberty copies (extracted, SIGNOFF FAIL: routing and DRC) | +0.018 | 0 | +0.0150 | - | 197 sign-off routing violations against held wires; drc 3 markers beyond stock rules | 23,311 cells, 1,931 tables | [r15](r15_release.rst) |
| r16 | one clean rebuild of commit `8e44850` from an empty build folder: frozen stages with the same DEF and netlist as r15's (detailed route 0 violations, 1 h 37 min at 14 threads, 42.3 GB); sign-off of the frozen database (extracted, SIGNOFF PASS; `--release` PASS) | +0.049 | 0 | +0.0150 | 0 | 0 router; drc passes (74,922 markers of stock rules) | 23,300 cells, 1,931 tables | [r16](r16_release.rst) |
| r16 | kit-update ECO: remap and held-wire route as r15's in content; route repair in rounds (212, 41, 11, 16, 22 new markers) stopped as not converging, ECO continued from the second round's database, 14 flops to RVT for hold; sign-off on the update's Liberty copies (extracted, SIGNOFF FAIL: routing) | +0.022 | 0 | +0.0151 | - | 6 sign-off routing violations against held wires; drc passes (75,189 markers of stock rules) | 23,311 cells, 1,931 tables | [r16](r16_release.rst) |

Trials after r16 (2026-12-27, on r16's build, no run number): the ECO's
route repair with neighbours kept plain (17 and 13 new markers after two
rounds, 33 and 18 minutes a round), with blockages at markers found before
(from r16's second-round database 11, 10, 2, 1 and 0 new markers), and a
stage run with every earlier marker blocked that stopped in its second
round ([trials](r16_trials_blockage.txt)); and the remap's overflow read
from r16's remap database, 0 on M2 to M7. None reached sign-off.

Runs r01 to r05 are of 2026-12-23, r06 to r09 of 2026-12-24 and r10 to r13 of 2026-12-25 and r14 to r16 of 2026-12-26, all on the RTL
at two lanes; r06 and later have the carry-save multiplier. The bench figures of
the same RTL (`signoff run --only bench`, every run passing) are 56 triplets
a window, a latency of 252 cycles and 2 lanes.
