Run r09: rebuild from an empty build folder, with the slew margin at global route
================================================================================

The build machine of r07 and r08 was replaced, and its build folder with
it, so r09 rebuilds every stage from the committed files (2026-12-24, 8
threads on CPUs 7 to 14, detailed routing at 10 threads on CPUs 5 to 14).
It differs from r07 in one setting before detailed routing: the design-rule
repair at global route keeps 15% off the slew limit (``SLEW_MARGIN=15``),
because the split clock gates' enable nets met the 0.32 ns limit at global
route in r07 and reached 0.353 ns on the extracted wires (run r08 record).

Stages
------

Up to global routing, r09 gave r07's figures wherever both records hold
one: after the clock tree, setup WNS -20.8 ps and hold +13.8 ps on placement
parasitics (read in r09 by the trial below), and at global route, before
repair, 842 mm of wire on 18.35% of the resources with no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 10 min 52 s (Yosys)
     - as r07
   * - global placement
     - 18 min 3 s
     - 139,162 cells
   * - detailed placement with setup repair
     - 6 min 17 s and 7 min 9 s
     - 140,137 cells
   * - clock tree with repair
     - 17 min 29 s
     - 144,781 cells; hold repair inserted 8,487, 3 and 28 buffers in
       three rounds
   * - global route with repair
     - 35 min 45 s, of which 17 min pin access
     - design-rule repair with the slew margin: 27 slew and 1 capacitance
       misses, 53 buffers on 28 nets; WNS +10.7 ps, TNS 0, hold +14.8 ps at
       the flow's corners, 843 mm, 158,358 cells, no overflow

Hold margin at global route, tried and dropped
----------------------------------------------

The first start of r09 also raised the hold margin of the global-route
repair from 15 to 23 ps, to cover the 7.5 ps by which r07's global-route
parasitics read FF hold better than extraction. The repair then found::

    [INFO RSZ-0046] Found 11419 endpoints with hold violations.

against 382 endpoints under 15 ps at the same stage with the margin at
15 ps, and against the 562 endpoints that missed 15 ps on r07's extracted
wires. Most endpoints sit just above the margin that the tree's repair
aimed at, so a higher margin at global route would have bought the few
hundred endpoints that extraction reads lower with buffers on some eleven
thousand. The stage was stopped after 240 iterations, and the margin went
back to 15 ps.

Threshold swaps for hold, tried and dropped
-------------------------------------------

The repair stage first tries what needs no new routing. On the clock tree
database of r09, with the placement parasitics, the 40 worst hold paths at
FF (13.8 to 14.9 ps, with the margin raised to 20 ps for the trial) held 12
data cells, all RVT, the slowest threshold, and 29 of the 40 ran from a
flop straight into the next. A slower threshold therefore has nothing to
swap, and only the slew swap stays in ``flow/eco_swaps.tcl``.

Detailed routing, not finished
------------------------------

Detailed routing started at about 20:40, after its own pin access, at 10
threads. Its passes ran much slower than r07's, whose seven passes took
2 h 21 min in all:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - router's peak
   * - 0
     - 1 h 9 min
     - 36,248 (r07: 35,864)
     - 44.3 GB
   * - 1
     - 1 h 39 min
     - 4,036
     - 47.3 GB
   * - 2
     - 21 min for its first 30%
     - 3,317 at 30%
     - -

The machine's memory and swap in use peaked at 48.0 GB (sampled every 20 s);
the swap file was not touched by 23:22. The router ran at 10 threads near
full use throughout (981% CPU), so the slower passes are not swapping. The
working session had to end during the third pass, which stops the run; the databases up
to global route (``5_1_grt.odb``) stand in the build folder, and the next
run starts from detailed routing.
