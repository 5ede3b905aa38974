r06: carry-save multiplier on the RTL-freeze outline, to GDS and sign-off
=========================================================================

Run r06 is the first pass of the block through the whole flow and the whole
sign-off run. It differs from r05 in two ways. ``kfit_mul`` ends its first
stage in carry-save form, because every worst path of r05 ended there, and
the core is the outline derived for RTL freeze (235.494 x 168.21 um, die
241.542 x 172.53 um). Both were decided by a trial placement of the new
multiplier on the old core (below). The flow ran from an empty build folder
at 8 threads on CPUs 7 to 14, and detailed routing and the ECO stage at 14
threads on CPUs 1 to 14.

Trial placement
---------------

The new multiplier on the r05 core, through synthesis and placement at 4
threads, against r05:

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (two half products)
     - trial (carry-save)
   * - synthesized cells
     - 144,519
     - 137,589
   * - synthesized area (um2)
     - 20,952
     - 20,494
   * - placed cell area (um2), utilization
     - 21,690, 55.29%
     - 20,198, 51.80%
   * - setup before repair in detailed placement (ps)
     - -79.6 at 1,393 endpoints
     - -102.5 at 15 endpoints
   * - setup after repair (ps), repair time
     - -37.6 (TNS -13.2 ns), 26 minutes
     - +12.6 (TNS 0), 26 s

The smaller cell area no longer filled the old core to 56%, so the outline
was derived again from the trial's cell area (physical design notes,
"Outline at RTL freeze").

Figures
-------

Setup at SS with 5% derates and 35 ps of uncertainty, hold at FF, from the
flow's own timer, as the hooks report them after their repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS setup (ps)
     - TNS setup (ns)
     - hold (ps)
     - note
   * - synthesis
     -
     -
     -
     - 137,589 cells, 20,494 um2
   * - global placement
     -
     -
     -
     - utilization 55.86% (cells 20,197 um2, tables 1,931 um2)
   * - detailed placement
     - +2.4
     - 0
     -
     - setup repair
   * - clock tree
     - -11.9
     - -0.012
     - +14.1
     - setup +10.4 after its repair, then 8,336 hold buffers
   * - global route
     - +7.8
     - 0
     - +14.5
     - no overflow, 18.3% usage, 837 mm; 558 hold buffers in its repair

After the tree, setup repair started at -45.8 ps on 453 endpoints (the event
buffer's object registers) and reached +10.4 ps in 49 s. Hold repair found
11,991 endpoints; the first round inserted 8,294 buffers and left the
``pclk`` scan inputs of the APB slave 236 ps short, which two more rounds
closed. After global route 666 endpoints missed setup with the routing
parasitics, and the repair of the worst tenth brought the design to +7.8 ps.

Clock tree
----------

``scripts/clock_tree.tcl`` on the clock-tree database (placement
parasitics)::

   clock clk insertion 319.5 to 442.3 ps, sink spread 122.8 ps, skew 253.1 ps (limits 400, 114)
   CLOCK FAIL: clk insertion delay 442.33 ps
   CLOCK FAIL: clk skew 253.06999999999996 ps
   clock pclk insertion 68.4 to 83.0 ps, sink spread 14.5 ps, skew 6.7 ps (limits 400, 114)

The worst pair is the core reset synchronizer (427.5 ps) against the clock
pin of a pair-bank clock gate (174.5 ps). The tree builder hangs the 116
clock gates on a tree of their own, ahead of the register tree. Among the
registers alone the arrivals spread over 122.8 ps. SLVT share after the
tree: 4.0% (5,967 of 150,146 cells).

Equivalence before routing
--------------------------

``signoff run --only size,structure,crossings,equiv`` on the global-route
database (as the final one) passed size (137,582 cells synthesized),
structure and crossings, and failed equivalence::

   FAIL  equiv        5 of 6 items passed, 148 s
           fail macros: 1 of 289 macro inputs differ from the synthesised netlist: u_lane[0].u_fit.u_ram_seed.u_macro/clk

Tracing the seed table's clock pin upwards gives its own leaf buffer, then
``clknet_2_3_0_u_lane[0].u_fit.u_tail.entry_clk`` and the clock gate
``u_lane[0].u_fit.u_tail.u_gate.u_icg``. ``flow/post_cts.tcl`` hangs each
table on the tree net of the nearest flop's leaf buffer, and for this table
the nearest flop was one of the lane tail's gated flops, so the table's
clock stops whenever the tail's gate is closed. The other six tables hang
on leaves of the register tree. The fix takes only leaves whose net reaches
the clock port through buffers and inverters alone. On the same database it
picks an ungated leaf 6.3 um from the lane 0 table, and the other six tables
keep the leaves that they have. The fix needs the clock tree and everything
after it to be run again, so r06 itself carries the fault.

Detailed routing
----------------

The first detailed route, at 14 threads, grew to 46 GB in its second
iteration and was stopped by the kernel's out-of-memory killer (the machine
has 48 GB and had no swap)::

   oom_reaper: reaped process 22323 (openroad.bin), now anon-rss:0kB

It ran again at 10 threads, with a 40 GB swap file set up on the build
machine as a reserve, which it did not touch. It converged in seven
iterations and 104 minutes, at a peak of 47 GB::

   [INFO DRT-0199]   Number of violations = 72.     (after the 3rd iteration)
   [INFO DRT-0199]   Number of violations = 0.      (after the 6th)
   Took 6210 seconds: detailed_route

ECO stage and final database
----------------------------

``flow/eco.tcl`` extracted the routed database and found both corners met,
so it repaired nothing::

   worst slack max 18.10
   worst slack min 3.29
   tns max 0.00
   [INFO FLW-0941] Setup and hold are met on the routed database, so nothing is repaired.

The final database holds 150,738 cells and 22,824 um2 of them, 62.49% of
the core with the tables. The GDS is 163 MB.

Sign-off
--------

``make -j4 signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` found every
stage unchanged and ran ``signoff run`` and our own checks, and ended in
failure, as the checks below show. The check lines:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, structure, crossings
     - pass
   * - placement, macros, grid, parasitics, corners, slack, clocks, sdc,
       constrained, exceptions
     - pass
   * - antenna, rebuilt, frozen
     - N/A (no antenna rules in the kit, nothing listed)
   * - equiv
     - fail: ``u_lane[0].u_fit.u_ram_seed.u_macro/clk`` differs (above)
   * - gatesim
     - 11 of 22: every run passes on the synthesized netlist and fails on
       the final one
   * - power, ir
     - error: the workload fails on the final netlist (50 errors)
   * - electrical
     - fail: ``scan_out[0]`` to ``scan_out[7]`` have no buffer
   * - drc
     - fail: 17 database shapes on M2 missing from the GDS, and V1.M2.EN.2
       29,936, M3.S.6 1,881, M2.S.6 192, V1.S.3 13, M4.S.2 2, M2.S.2 1 in 90
       of 450 windows
   * - lvs
     - fail: the same 17 M2 shapes
   * - routing
     - fail: Min_Area M2 25,863, Corner_Spacing M3 8,242, M4 1,219, M2 803
       and smaller counts in other rules, with the note "no wire has a
       patch: extract_parasitics drops them"
   * - rtl
     - fail: 166 of 21,492 registers' next states and 109 of 289 macro
       inputs differ from the RTL (first ``u_event.ram_addr[0]``); only the
       lane 0 seed table clock is explained so far
   * - goals
     - pass (no triplet short of the cap, latency 252 cycles)
   * - levels, faults, record
     - N/A; 16 figures written to ``runs/signoff.csv``

The verdict line::

   SIGNOFF FAIL kfit (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 37 minutes at 14 cores. Its figures, as written to
``runs/signoff.csv``: setup slack 0.0181 ns, hold slack 0.006138 ns, cell
area 22,665 um2, wire length 604,050 um, 137,582 synthesized cells.

The worst functional paths at sign-off::

   SS setup +0.0181  u_regs.u_slave.req_wdata[4]$_DFFE_PP_ -> u_regs.u_core.tbl_wdata[4]$_DFFE_PP_
   FF hold  +0.0061  u_regs.u_core.tbl_wdata[27]$_DFFE_PP_ -> u_lane[1].u_fit.u_ram_seed.u_macro

and in shift mode setup +8.8817 ns at SS and hold +0.0061 ns at FF. The
setup path is the APB crossing, bounded to one ``clk`` period.

The gate-level runs fail from the first candidate words on (cycles 85,299
to 85,587 of each run), as the gated seed table clock predicts. The DRC
markers sit on M2 and M3 corners and on V1 enclosures, where the router adds
patches. The ECO stage had written its database after
``extract_parasitics``, which drops those patches (as the sign-off notes
warn), so it now copies an unrepaired database as a file. That cause is
likely but was not proved on r06.

Own checks in the same ``make signoff``:

- ``scripts/scan_shift.sh``: ``SCAN-SHIFT PASS: 8 chains`` (3,012 or 3,013
  flops on ``clk``, 88 on ``pclk``).
- ``scripts/slvt_share.tcl``: ``slvt 6038 of 150738 cells, 4.0%``.
- ``scripts/clock_tree.tcl`` with the final SPEF::

     clock clk insertion 287.2 to 411.9 ps, sink spread 124.7 ps, skew 239.6 ps (limits 400, 114)
     clock pclk insertion 64.7 to 82.2 ps, sink spread 17.5 ps, skew 8.8 ps (limits 400, 114)

- ``scripts/four_state.sh`` failed: Icarus could not compile the
  whole-array copy in the new ``kfit_mul``. The copy is now a loop, and the
  run passes.
- ``check_floorplan.py --final`` failed on every chain, since its walk did
  not pass the hold buffers on the scan links. The walk now passes them, and
  the check passes on the routed database (wire layers M1 to M7) and on the
  placed one.

Not run
-------

The hand-off views were not written from this database, and the fixes
above (table clocks, ECO copy, scan_out buffers) wait for the next run.
