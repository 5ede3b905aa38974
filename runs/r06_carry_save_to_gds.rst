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
machine as a reserve. Its first iteration took 24 minutes and 43 GB.
