# Runs

One row a run that decided something. Setup figures are at the SS corner
(0.63 V, 100 C) with 5% OCV and the locked uncertainties, from the flow's own
timer with placement parasitics; hold is at the FF corner. A dash marks a
figure that the run did not reach.

| run | stage reached | WNS (ns) | TNS (ns) | hold WNS (ns) | overflow | DRC | cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|
| r01 | synthesis, 148,006 cells | - | - | - | - | - | 21,300 | [r01](r01_first_synthesis.rst) |
| r02 | global placement, 55.5% | -0.137 | -12.30 | - | - | - | 21,796 | [r02](r02_first_placement.rst) |
| r02 | detailed placement with repair | -0.007 | -0.170 | -0.284 (ideal clocks) | - | - | 23,996 | [r02](r02_first_placement.rst) |
| r03 | clock tree with repair, func | -0.036 | -2.74 | +0.014 | - | - | - | [r02](r02_first_placement.rst) |
| r04 | global route of r03 | - | - | - | 0 | - | - | [r04](r04_first_global_route.rst) |

All runs are of 2026-12-23, on the RTL at two lanes. The bench figures of
the same RTL (`signoff run --only bench`, every run passing) are 56 triplets
a window, a latency of 252 cycles and 2 lanes.
