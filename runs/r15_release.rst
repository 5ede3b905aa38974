Run r15: the kit update under the stack rule, from an empty build folder
========================================================================

Release 1.2 (run r13) applied a narrow reading of the kit update's ban on
"AOI and OAI cells with three-input stacks", which banned no cell that the
design used, and signed the ECO off on the kit's stock Liberty. r15 applies
the stack rule, which bans AOI211 and AOI221, replaces the frozen
database's 377 such cells by allowed cells of the same function, and signs
the ECO off on Liberty copies without the banned masters.

How the run was made
--------------------

- ``make final`` from a fresh clone of commit ``35b3310`` with an empty
  build folder, started on 2026-12-26 at 09:42:10 and ended at 12:55:13
  (3 h 13 min). Nothing in the frozen stages changed after that commit.
- In the same clone and build folder, after ``git pull``, ``make signoff
  SIGNOFF_ARGS=--record``. Every frozen stage kept its database, since its
  inputs and commands were unchanged. The ECO stages ran on the commits
  that the development of the remap produced while the run went on; the
  start that completed was on commit ``23cccc7``, and the commits after it
  change documents only.

So r15 is one clean rebuild of the frozen database and of the ECO, but not
one ``make signoff`` on a single commit. Four earlier starts of the ECO
stopped, each at a fault that the next commit fixed:

.. list-table::
   :header-rows: 1

   * - commit
     - stopped in
     - cause and fix
   * - ``d2e1c4b``
     - ``eco-swap``
     - on the update's Liberty copies the timer's ``swapMaster`` callback
       crashed on the SLVT flops, which the copies lack (segmentation fault
       in ``sta::equivCellsArcs``); the swap now reads the kit's own
       Liberty (``8717b36``)
   * - ``8717b36``
     - ``eco-remap``, route
     - the route of the touched nets converged to 0 violations in 14 min,
       and the router then crashed writing back access points
       (``dbITerm::setAccessPoint``) on the signal pins of the held special
       nets
   * - ``bc076b7``
     - ``eco-remap``, route
     - with access points found beforehand and the route on
       ``-no_pin_access``, the first pass took 22 min 39 s and 46.2 GB and
       left 10,433 violations; the start was stopped. A first start on this
       commit had been ended by mistake, by a stop meant for a trial run
       in the same process group.
   * - ``23cccc7``
     - completed
     - the held nets' cell pins are disconnected during the route, and
       the route is a stage of its own (``eco-route``)

Frozen database
---------------

Every frozen database equals r13's byte for byte (SHA-1 of ``1_synth``,
``2_floorplan``, ``3_3_place_gp``, ``3_place``, ``4_cts``, ``5_route``,
``6_1_fill`` and ``6_final.odb``). ``5_1_grt.odb`` differs in bytes, as
r13's did from r11's, and the router's violations after each pass equal
r13's (36,179, 4,221, 2,729, 39, 3, 3, 0). The GDS, written from the same
database, differs from r13's in bytes; we did not look into where.
The detailed route took 2 h 2 min 11 s at 14 threads with a peak of
40.2 GB (``/usr/bin/time``), longer than r14's 1 h 39 min because trial
runs of the ECO route shared the machine with it for most of its first
four passes. The repair made r13's 560 threshold swaps.

Kit update
----------

``make kit-update`` under the stack rule::

    kit_update: 198 banned masters of 835 slvt_sequential=42 xp33=120 aoi_oai_3stack=112, written to build/kit
    kit_update: 88 Liberty files copied to build/kit/lib without 598 banned cell groups
    KIT-UPDATE PASS

The frozen database holds 409 banned instances under it: the 32 SLVT scan
flops (27 SDFHx1, 4 SDFHx2, 1 SDFHx3) and 377 AOI and OAI stacks (170
AOI211x1, 207 AOI221x1, in all three flavours). ``eco-swap`` swapped the
flops to LVT in place, as in r13.

Remap
-----

The extraction of the swapped database on the updated kit read setup at
SS +20.13 ps and hold at FF +14.05 ps, as r13's. The remap kept the input
group with the least setup slack on one stage:

.. list-table::
   :header-rows: 1

   * - banned cell
     - form (inputs on one stage)
     - instances
     - SLVT output cells
     - SLVT pre-stages
   * - AOI211x1
     - A (A1, A2): AOI21 and OR2
     - 47
     - 12
     - 12
   * - AOI211x1
     - B (B, C): NOR3 and AND2
     - 123
     - 15
     - 13
   * - AOI221x1
     - A (A1, A2): AOI21 and AO21
     - 106
     - 92
     - 77
   * - AOI221x1
     - B (B1, B2): AOI21 and AO21
     - 45
     - 25
     - 24
   * - AOI221x1
     - C (C): NOR2 and AO22
     - 56
     - 42
     - 36

The least setup slack on any replaced cell's inputs was 22.4 ps, and only
one cell had a second group under 40 ps (31.7 and 32.4 ps). Hold at FF on
their inputs was at least 25.5 ps. The step's own figures::

    [INFO FLW-0987] slow corner at global route before the remap: setup -15.09 ps, hold 26.26 ps.
    [INFO FLW-0978] 377 banned cells removed, 754 cells added, 0 other cells moved; largest move of a new cell 1.512 um.
    [INFO FLW-0979] 19693 fillers gave way, 19210 came back, 483 were removed and 625 fillers added.
    [INFO FLW-0980] 2050 nets lose their wires and are routed again.
    [INFO FLW-0981] slow corner at global route after the remap: setup -5.94 ps, hold 26.26 ps.
    [INFO FLW-0992] 1509 registers have a replaced cell in their input cones.

The incremental global route printed no congestion message, but the step
reads no overflow figure from it, so none is recorded; that part of the
judgement at global route is not shown. The estimate on global routes reads this
database's setup 35 ps under its extraction (-15.09 against +20.13 ps),
so the step compares the remap against it; it gained 9 ps there, since the
worst path on the estimate ran through a replaced cell. 56 output cells
moved in legalization, and the list that ``[frozen]`` excepts (1,509
register cones and those 56 cells) equals the committed
``signoff/kfit_eco_frozen.toml`` (``ECO FROZEN PASS``).

Route of the touched nets
-------------------------

``eco-route`` routed the 2,050 touched nets and 1,042 nets with wires on
M1 or M2 over a new cell, with 149,373 nets held as special wiring. The
router converged in 7 passes (6,299, 1,419, 866, 42, 11, 11 and 0
violations) in 11 min 26 s at 14 threads, at a peak of 43.1 GB, and every
held net came back with its shapes (``149373 held nets kept their
wires``). ``check_antennas`` found no violation. The memory check before
the stage asked for 44 GiB of memory and swap.

Repair and final
----------------

``eco-repair`` read setup at SS +18.32 ps and hold at FF +13.93 ps on the
extracted wires, with no slew or capacitance miss, and four launching flops
took a slower threshold (hold +15.04 ps, setup unchanged). The final
database holds 158,789 cells at 64.13% utilization, against 158,412 and
64.10% for the frozen one, and ``make banned-count`` on it gives 0.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran both configurations side by
side, each at 8 threads, from 15:00 to 15:41::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kfit_eco (not signed off): 22 passed; failed: gatesim, size, routing, drc; open: equiv, frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen database's figures equal r13's in every recorded value. On the
ECO database:

- Timing passes at every corner in both modes on the update's Liberty
  copies and extraction rules: setup at SS +18.32 ps, hold at FF +15.037
  ps, worst slew inside the limit, IR drop 1.57% and 1.59%.
- ``routing`` fails with 197 rule violations, all between a wire that the
  ECO route laid and a wire that it held (Corner_Spacing 132 on M2 to M5,
  Lef58EolKeepOut 54 and Lef58SpacingEndOfLine 9 on M2 to M4, Metal_Spacing
  2). The router held the other nets as special wiring, and it does not
  check corner spacing and end-of-line keep-out against special wiring, so
  it reported 0 violations of its own. ``drc`` fails with 3 markers that
  stock blocks do not have (M2.S.6 at 113.46, 117.35 um and M4.S.2 twice at
  224.8, 80.8 um), which the frozen database does not have either; we take
  them to come from the ECO route as well, but did not trace them.
- ``equiv``, ``size`` (its ``mapped`` item) and ``gatesim`` (its
  ``synth/build`` item) read the synthesized netlist, and ``frozen`` the
  start database, with the corners' Liberty, which lacks the AOI211,
  AOI221 and SLVT flop cells that those references hold. The run was
  started before ``size`` and ``gatesim`` had their rows in
  ``signoff/pending``, so they show as failed rather than open. On the
  kit's own Liberty the same checks pass (``make eco-kit-checks``, below),
  and the ECO netlist's own gate-level runs pass all 11 tests on the
  copies.
- ``frozen`` on the copies: outline, ports, pins, pin order and the grid's
  layers pass; logic reports 4,274 changes beyond the except list (the 377
  replaced cells as removed, and registers behind unknown cells) and the
  clock tree 282 flops on the leaf of the start's SLVT flop
  ``u_seq.gen_start`` as moved. Figures: 377 cells added, 0 removed, 413
  resized, 56 moved, 3,023 nets rerouted.

Own checks on both databases, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - frozen database
     - ECO database
   * - scan shift (8 chains)
     - pass
     - pass
   * - SLVT share
     - 4.0% (6,122 of 152,958)
     - 4.2% (6,396 of 153,335)
   * - final floorplan check
     - pass
     - pass
   * - four-state run
     - pass
     - (RTL, not run again)
   * - clock tree, ``clk``
     - fail: 301.2 to 405.1 ps, skew 153.0 ps
     - fail: 308.6 to 414.2 ps, skew 155.2 ps
   * - banned cells, stack rule
     - 409 (not a target; ``make banned-count``)
     - 0

ECO before and after
--------------------

"Before" is the frozen database on the updated kit after the in-place flop
swaps (``5_0_swap.odb``, the flow's extraction with the update's rules),
"after" the ECO's final database (sign-off's figures, except the first
row's).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, func (flow extraction)
     - +20.13 ps
     - +18.32 ps
   * - hold at FF (flow extraction)
     - +14.05 ps
     - +15.04 ps
   * - banned instances, stack rule
     - 377 (AOI211x1, AOI221x1)
     - 0
   * - placed cells
     - 152,958
     - 153,335
   * - utilization, routed
     - 64.10%
     - 64.13%
   * - SLVT share
     - 4.0%
     - 4.2%
   * - wire
     - 604,596 um
     - 605,162 um
   * - power, workload
     - 60.66 mW (frozen, original kit)
     - 60.83 mW
   * - sign-off routing violations
     - 0
     - 197

Checks made on r15's build
--------------------------

- ``make kit-check-fault`` and ``make banned-count-fault`` (with the ECO
  database as the base, which holds no banned cell): every case failed as
  it should, the narrow reading's list naming AOI211, the Liberty copy
  keeping AOI211x1, and one added SLVT flop, SLVT latch, xp33 cell, AOI211
  and OAI31 each counted as 1 banned instance.
- ``make frozen-check``: 7 macros and 119,045 supply shapes equal the
  start.
- ``make banned-count`` on the frozen database: 409 (32 SLVT scan flops,
  170 AOI211x1, 207 AOI221x1), as it should fail there.
- ``make eco-kit-checks`` (in the same ``make signoff``, before size was
  added to it): ``equiv`` 6 of 6 and ``frozen`` 12 of 12 items pass on the
  kit's own Liberty, the latter with the 1,509 register cones and 56
  moved cells of the except list. ``signoff run signoff/kfit_eco.toml
  --only size`` on the kit's Liberty, run after: passes.
- ``signoff run signoff/kfit.toml --release`` from the project's checkout
  on r15's build, 7 threads, 15:41 to 16:19 beside the ECO's views:
  SIGNOFF PASS, 29 checks, with the lock and the recorded figures
  compared.
- ``make views-eco`` from the project's checkout on r15's ECO database,
  reading the Liberty copies: VIEWS PASS (netlist, LEF, GDS, SPEF and
  Liberty at SS, TT and FF, SDC of both modes), 18 min.
- ``make signoff`` ended at 15:48 (1 h 28 min 41 s for the start that
  completed) with Error 2, from the clock tree check on both databases and
  the ECO's sign-off.

Not done
--------

- ``signoff run --release`` on the ECO configuration was not run: it
  allows nothing open, and the ECO has open and failing items.
- No CI rehearsal was made for the commits of r15. They change no stage
  that CI runs.
- The repeat of the ECO route at its pinned thread count was not shown.

A trial after the run, outside the flow, ran a plain ``detailed_route``
(every net plain, 14 threads, jemalloc) on a copy of the ECO's routed
database, to see whether the router repairs the 197 violations itself.
Its first pass took 21 min 42 s at a peak of 41.8 GB and ended with 3,579
violations of its own, so it works over the whole die as run r08's route
did. It was stopped in its second pass. A repair pass limited to the nets
that sign-off names in its violations, released from the hold and routed
again, is the better next step.
