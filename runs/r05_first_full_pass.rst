r05: first full pass with the two-half multiplier, stopped at global route
=========================================================================

Run r05 took the RTL of the trial netlist (``kfit_mul`` with two half
products, each closed by a carry-propagate add) through the whole flow from
an empty build folder, on the first core (244.566 x 174.69 um) with the die
margins that make the die 1.4:1 as well. The scan chains were ordered by
clock gate and the M7 to M9 mesh had the denser pitch. Every stage ran at 8
threads on CPUs 7 to 14. We stopped it during the repair after global route,
once a trial placement with a carry-save multiplier showed that the setup
misses belonged to the RTL (run r06).

Figures
-------

Setup is at SS with 5% derates and 35 ps of uncertainty, hold at FF, both
from the flow's own timer (placement or global-route parasitics).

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
     - 144,519 cells, 20,952 um2, 20,744 flops, 116 clock gates
   * - global placement
     -
     -
     -
     - utilization 55.29% (cells 21,690 um2, tables 1,931 um2)
   * - detailed placement
     - -37.6
     - -13.22
     -
     - after 26 minutes of setup repair, 857 endpoints still failing
   * - clock tree
     - -54.9
     - -5.42
     - +13.3
     - 1,950 clock buffers; hold from -282 ps at 11,796 endpoints
   * - global route
     - -91.2
     -
     -
     - before repair, 1,516 endpoints; no overflow, 17.6%, 875 mm

The detailed placement repair ended with::

   final | 3 | 4279 | 69 | 27 | 67 | +0.1% | -34.921 | -31158.6 | -10739.1 | 857 | u_lane\[1\].u_fit.u_tail.u_mul_mp.part_...
   worst slack max -37.59
   tns max -13222.20

Every worst endpoint of placement, clock tree and global route lay in the
first stage of a ``kfit_mul`` (``u_tail.u_mul_mp``, ``u_mul_a1``,
``u_mul_a2``, ``u_comb.u_weight.u_weight.part_lo``) or behind it (the pair
stage's ``product_q`` and the event buffer's object registers, whose slack
the repair had traded). The repair after global route worked on the worst
tenth of the endpoints and reached -53.6 ps after 15 minutes.

Clock tree
----------

``scripts/clock_tree.tcl`` on the clock-tree database (placement
parasitics) read::

   clock clk insertion 316.7 to 456.1 ps, sink spread 139.4 ps, skew 234.5 ps (limits 400, 114)
   CLOCK FAIL: clk insertion delay 456.13 ps
   CLOCK FAIL: clk skew 234.52999999999997 ps
   clock pclk insertion 75.1 to 91.5 ps, sink spread 16.4 ps, skew 22.7 ps (limits 400, 114)

The skew figure of ``clk`` then still subtracted the negative CRPR instead of
adding it; pclk's skew is 7.3 ps with the fix. The worst ``clk`` pair is the
core reset synchronizer (428.5 ps) against the clock pin of a pair-bank
clock gate (194.0 ps). The tree builder puts the 116 clock gates on a tree of
their own, so they are clocked well ahead of the registers behind them.

Other checks on these databases
-------------------------------

- ``make flow-check`` and ``signoff run --early`` on the placed database
  passed (lock, placement, exceptions, constrained, sdc).
- The scan shift simulation passed on the placed, detail-placed and
  clock-tree databases (seven chains of 2,950 or 2,951 flops, one of 88).
- ``signoff run --only gatesim`` with the detail-placed netlist as the final
  one: 22 of 22 items passed in 1,948 s at 3 cores.
- ``signoff run --only equiv,structure,crossings`` on the detail-placed
  database: equiv passed in 88 s. Structure passed once the constant
  candidate bits and the unused input bits were listed with their reasons,
  and crossings once the entry for shift mode was dropped, because sign-off
  searches only the functional mode of a scanned netlist.
- SLVT share after the tree: 12.0% (20,485 of 170,537 cells).

Not run
-------

Detailed routing, the GDS and the whole sign-off run were not reached on
this RTL. They were run on r06.
