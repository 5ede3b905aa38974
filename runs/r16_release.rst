Run r16: one make signoff from a clean checkout, and the ECO route repair
=========================================================================

Run r16 was to be release 1.3: one ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of the release commit with an empty build folder,
with the ECO's route repaired in rounds (``make eco-route-fix``) and its
equivalence read against the RTL synthesized on the updated kit (``make
eco-ref``). The frozen database came out as r15's. The ECO route repair
did not converge, and the run was stopped in its fifth round, so release
1.3 is not cut.

How the run was made
--------------------

- A fresh clone of commit ``8e44850`` into ``/var/cache/r16/src`` with an
  empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` from
  2026-12-26 18:18:16, under ``/usr/bin/time``.
- An earlier start on commit ``042e657`` was stopped after 40 minutes, in
  placement, when a trial on r15's build showed the repair of that commit
  (every net of the cells within 2 um of a repeated marker) making 30 new
  markers out of 11; commit ``8e44850`` takes the nets within 0.3 um
  instead.
- The frozen stages ended at 20:59:26 (2 h 41 min), with no other job on
  the machine during the detailed route.
- The ECO stages followed. The route repair (``eco-route-fix``) left 212,
  41, 11, 16 and 22 new markers after the checks of its rounds (below), and
  the run was stopped by hand at 22:14, in its fifth round, as not
  converging. The ``make signoff`` of commit ``8e44850`` stops at a failed
  ECO stage before either sign-off run (commit ``9b3c124`` changes that).
- The rest was run by hand in the same clone and build folder, on the same
  commit, each with the Makefile's own command: ``make signoff-run
  SIGNOFF_ARGS=--record SIGNOFF_CORES=4`` on the frozen database, started
  at 21:25 beside the ECO stages; the database after the second round,
  the one with the fewest new markers (11), copied to ``5_route.odb`` and
  ``make eco-repair FLOW_ONLY=1``, ``make eco FLOW_ONLY=1``, ``make
  eco-ref``; then ``make -k -j2 signoff-eco-run eco-checks
  SIGNOFF_ARGS=--record`` and our own checks on the frozen database.

So r16 is a clean rebuild of both databases on one commit, but not one
``make signoff``, and its ECO database is not a repaired one.

Frozen database
---------------

Every frozen database up to ``4_cts.odb`` equals r15's byte for byte
(SHA-1). ``5_1_grt.odb`` differs in bytes and in size, as r15's did from
r13's, and so do the later ones, but their content does not: ``write_def``
of r16's and r15's ``5_2_route.odb`` and ``6_final.odb`` give the same
files line for line, and so does ``write_verilog`` of ``6_final.odb``. We
did not find what the bytes that differ hold; DEF and Verilog carry the
cells, places, nets and wires, and the router's violations after each
pass equal r15's (36,179, 4,221, 2,729, 39, 3, 3, 0), with 604,596 um of
wire. The detailed route took 1 h 37 min 10 s at 14 threads with a peak
of 42.3 GB (``/usr/bin/time``; the router's own peak 41,353 MB), as r14's.

Sign-off of the frozen database (``make signoff-run
SIGNOFF_ARGS=--record SIGNOFF_CORES=4``, 21:25 to 22:25 beside the ECO
stages)::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its 17 recorded figures equal the committed ``runs/signoff.csv`` (r13's
and r15's): setup at SS +48.656 ps, hold at FF +15.002 ps, 6.046e5 um of
wire, 60.663 mW. Our own checks on it: four-state run, scan shift (8
chains), SLVT share and final floorplan pass; the clock tree fails as
before (insertion 301.2 to 405.1 ps, skew 153.0 ps).

Kit update, remap and route of the touched nets
-----------------------------------------------

The kit update, the flop swaps and the remap gave r15's result: the
remap's cell list (377 removed, 754 added, 56 output cells moved, 1,509
register cones) equals r15's line for line, with r15's figures (setup at
global route -15.09 ps before and -5.94 ps after, largest move 1.512 um,
483 fillers removed and 625 added), and the generated except list equals
the committed one. ``eco-route`` held 149,373 nets and routed 3,092 in 7
passes (6,299, 1,419, 866, 42, 11, 11, 0 violations). ``write_def`` of its
database and of r15's ECO route (``5_route.odb`` there) give the same file
line for line, so the remap and the held-wire route repeat at their pinned
thread count in content; the database files differ in bytes, as the
frozen ones do.

Route repair
------------

``eco-route-fix`` checked the frozen database once (287 markers) and then
each round's database with the router's check over the die (in strips of
60 um, 14 threads, about 2 min 30 s and 15.6 GB each). Markers that the
frozen database lacks, and the nets that each round routed again with every
other net held (``runs/r16_eco_route_fix.txt`` has the logs' lines):

.. list-table::
   :header-rows: 1

   * - round
     - new markers found before it
     - of them found in an earlier round
     - nets routed again (near repeated markers)
     - router passes, time, peak
   * - 1
     - 212
     - -
     - 282
     - 7 passes to 0, 7 min 14 s, 29.7 GB
   * - 2
     - 41
     - -
     - 42
     - 3 min 26 s, 20.8 GB
   * - 3
     - 11
     - 9
     - 68 (55)
     - 2 min 45 s, 18.9 GB
   * - 4
     - 16
     - 9
     - 85 (61)
     - 2 min 55 s, 18.0 GB
   * - 5
     - 22
     - 5
     - 80 (53), stopped

Each round's route ended with 0 violations of the router's own and every
held net kept its shapes; the markers that the check then found are again
corner spacing and end-of-line rules between a net of the round and a
held one, at new places and at a few that come back. The count stopped
falling after the second round, so the stage was stopped in the fifth,
by hand, as one that does not converge; the flow would have gone on to
eight rounds and then failed.

ECO database
------------

The database after the second round, on which the check had found 11 new
markers (5 of them on one M5 wire of net5382, the same net alone), was
copied to ``5_route.odb`` and the ECO went on by hand on the same commit:

- ``eco-repair``: setup at SS +21.56 ps and hold at FF +10.83 ps on the
  flow's extraction with the update's rules, no slew or capacitance miss;
  14 launching flops took a slower threshold, hold +15.07 ps, setup
  unchanged (r15: 4 flops, from +13.93 ps). The ECO route differs from
  r15's after the repair rounds, and so do these figures.
- ``eco``: 153,335 cells, 64.13% utilization, ``make banned-count`` 0,
  and the AO, OA, NAND3 and NOR3 counts by master equal r15's.
- ``eco-ref``: the RTL synthesized on the update's Liberty copies with the
  banned masters as DONT_USE, 138,333 cells, none of them banned.

``make -k -j2 signoff-eco-run eco-checks SIGNOFF_ARGS=--record
SIGNOFF_CORES=7``, 22:31 to 23:14::

    SIGNOFF FAIL kfit_eco (not signed off): 26 passed; failed: routing; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

- ``routing`` fails on 6 corner-spacing violations between a net of the
  ECO's route and a held one (5 on M2, 1 on M4), the 6 of the check's 11
  markers that are not on net5382; r15 had 197. ``drc`` passes on its
  sampled windows (75,189 markers in 17 rules that stock blocks break too).
- ``equiv`` (6 of 6), ``size`` and ``gatesim`` (22 of 22) pass against the
  RTL synthesized on the updated kit, where r15 had them open.
- ``frozen``: outline, ports, pins, pin order, placement and the grid's
  layers pass; logic and clock tree read unknown cells in the start and
  are open as tool items (``signoff/pending``). ``make eco-kit-checks``:
  ``frozen`` 12 of 12 on the kit's own Liberty.
- Timing passes at every corner in both modes on the copies: setup at SS
  +21.56 ps, hold at FF +15.074 ps, worst slew 0.269 ns at FF, IR drop
  1.57% and 1.59%, power 60.83 mW.

Own checks on the ECO database (``make eco-checks``): scan shift 8 chains,
SLVT share 4.2% (6,396 of 153,335), final floorplan and banned cells (0)
pass; ``make frozen-check`` finds 7 macros and 119,045 supply shapes equal
to the start; the clock tree fails as before (insertion 308.6 to
414.2 ps, skew 155.3 ps).

``make views-eco VIEWS_ECO_ODB=build/flow/results/asap7/kfit/eco/6_final.odb``
from the project's checkout on r16's ECO database, reading the Liberty
copies, ended at 23:40: VIEWS PASS (netlist, LEF, GDS, SPEF and
Liberty at SS, TT and FF, SDC of both modes). The views are of a database
that fails sign-off on routing.

``signoff run signoff/kfit.toml --release -j 7`` from the project's
checkout on r16's build, 22:31 to 23:11: SIGNOFF PASS, 29 checks, the
lock and the recorded figures compared. ``--release`` was not run on the
ECO configuration, which fails and has open items.

ECO before and after
--------------------

"Before" is the frozen database on the updated kit after the in-place flop
swaps (``5_0_swap.odb``, the flow's extraction with the update's rules),
"after" the ECO's final database (sign-off's figures, except the first
two rows').

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, func (flow extraction)
     - +20.13 ps
     - +21.56 ps
   * - hold at FF (flow extraction)
     - +14.05 ps
     - +15.07 ps
   * - banned instances, stack rule
     - 409 (32 SLVT flops, 170 AOI211x1, 207 AOI221x1) before the swaps; 377 after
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
     - 605,269 um
   * - power, workload
     - 60.66 mW (frozen, original kit)
     - 60.83 mW
   * - sign-off routing violations
     - 0
     - 6

Not done
--------

- One ``make signoff`` from start to end: the ECO's route repair did not
  converge and was stopped, and the sign-off runs were started by hand.
- Release 1.3: not cut. The ECO database fails sign-off on routing.
- The CI rehearsal of commit ``71f63af`` (``.ci/run`` from a clean clone
  with an empty environment) ended with every part passing and no make
  error in its log, in 26 min 10 s, on a machine shared with ``make
  views-eco`` and a routing trial; its exit status was not captured, and
  its time says nothing of CI's on an idle machine.

A trial after the run, outside the flow, started that other way of routing
the ECO: a plain ``detailed_route`` (8 threads, jemalloc, on CPUs 7 to 14,
beside the CI rehearsal for its first half) on r16's ``5_1_remap.odb``,
where the touched nets have no wires and every other net keeps its wires
and guides, all of them plain. Its first pass took 44 min 32 s at a peak
of 40.4 GB and ended with 6,245 violations of its own, so this start too
works over the whole die, as the plain route over the routed ECO database
did after r15 (3,579 violations after its first pass). It was stopped at
the start of its second pass; which nets it would have changed was not
read.
