Run r07: closure round on the frozen RTL
========================================

Run r07 is the first round of closure after the first full pass (r06). It
starts from an empty build folder on 2026-12-24 with the RTL frozen as of
r06 except for one synthesis attribute (below), and carries the fixes of
every class that r06's sign-off failed. Trials made on the r06 databases
while it ran are recorded here too.

RTL comparison
--------------

Sign-off's ``rtl`` check of r06 found 166 registers whose next state
differs from the RTL, first ``u_event.ram_addr[0]``, and 10 registers of the
final netlist with no partner. Reading the RTL as the check does (Yosys
``read_slang``, ``synth -run coarse:fine``) printed::

    Found FSM state register kfit.u_regs.u_core.tbl_sel.

and the flow's synthesis did the same. Both recode ``tbl_sel`` one-hot into
six bits, and their bit assignments differ, so ``tbl_sel[0..2]`` of the
netlist were paired with bits of another meaning, and every register of the
table bus behind them (the tables' address, enable and read-back registers
in the event buffer and the pair stage, and the response word of the
register file) differed. ``(* fsm_encoding = "none" *)`` on ``tbl_sel``
keeps it a 3-bit register in both readings. It changes no behaviour; the
bench, coverage and mutants ran again on the changed RTL
(``signoff run --only bench,coverage,mutants``): 15 of 15 bench items, 100%
of lines and 99.0% of branches, 28 of 30 and 17 of 20 mutants.

Missing GDS shapes
------------------

The 17 M2 shapes that ``drc`` and ``lvs`` found missing from the r06 GDS
are 6 by 18 nm ends of ordinary signal routes inside the M2 pins of scan
flops (SI, SE and D). The router writes each as a separate 3 nm piece. The
ECO stage's ``extract_parasitics`` re-encodes every signal net in memory
(5_route.odb holds 241,238 patches and no ordered net, r06's 6_1_fill.odb
none and 149,692), and the database written after it ends the path 3 nm
short with the default extension. KLayout then joins the short end segment
("Joining path ... short-edged begin or end segments", 23 times in
``6_1_merge.log``) and drops 6 nm of it, 17 times without a via pad to
cover the gap. A DEF written from 5_route.odb and streamed the same way
has none missing and no such warning. It is the same cause as the V1
enclosure and corner spacing markers: the routed database must never be
written from a session that extracted it.

Scan chains
-----------

The chains now run north through one column and back south through the
next, so every head and tail lies at the south edge. From the stitch of
r07 (``FLW-0920``)::

    Chain 0 on clk: 3011 flops, head at 23.7 14.8 um, tail at 34.4 7.8 um.
    Chain 3 on clk: 3011 flops, head at 110.5 2.5 um, tail at 128.4 2.5 um.
    Chain 7 on pclk: 88 flops, head at 83.3 2.7 um, tail at 91.1 4.1 um.

On the r06 placement the order has 666 hops between clock groups, against
44 for the earlier order by rows, whose tails all lay in the north.

Power grid
----------

M6 and M8 both run east to west, so the M8 and M9 mesh reaches the kit's
straps only through M7 straps; pdngen stops with PDN-0179 without them.
``scripts/ir_drop.tcl`` (TT, logic at 10% activity, tables as specified,
83 mW) on the r06 clock-tree database with its grid rebuilt:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD drop
     - VSS drop
   * - 0.544 um at 5.4 um (r06 grid, kept)
     - 11.0 mV, 1.58%
     - 11.1 mV, 1.59%
   * - 0.544 um at 10.8 um
     - 15.9 mV, 2.27%
     - 15.0 mV, 2.14%
   * - 0.544 um at 21.6 um
     - 20.0 mV, 2.86%
     - 17.9 mV, 2.56%

Clock tree trials
-----------------

Each trial ran the flow's clock tree stage on the r06 placement
(``3_place.odb``) with 4 threads, then ``scripts/clock_tree.tcl`` on its
database (placement parasitics). Hold buffers are the instances named
``hold*`` in the database; the repair's own messages count fewer (r06:
8,336 reported, 12,301 in the database).

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - hold margin
     - insertion (ps)
     - skew (ps)
     - hold buffers
   * - r06
     - stock tree, 116 gates
     - 15
     - 287 to 412
     - 240
     - 12,301
   * - e1
     - gates split to at most 24 flops (641 gates)
     - 15
     - 341 to 442
     - 163
     - 12,634
   * - e2
     - as e1, buffers BUFx4, x8, x12
     - 15
     - 348 to 448
     - 154
     - not counted
   * - e3
     - gates split to 20 and hung on leaf nets by script
     - 25
     - 314 to 628
     - 286
     - not counted
   * - e5
     - as e1 with balanced levels, gate clusters of 20 within 40 um
     - 25
     - 328 to 438
     - 179
     - 21,763
   * - e6
     - as e1 with balanced levels, register clusters of 30 within 60 um
     - 25
     - 326 to 448
     - 184
     - 21,839

In e1 the worst pair is ``u_lane[0].u_fit.u_loop.lap_q[31]`` (424 ps)
launching into the enable of ``u_lane[0].u_fit.u_tail.u_gate.u_icg_split3``
(262 ps). The gate's pin is clocked ahead of its flops by its own delay, and
the register tree takes six or seven levels. In e3 the gates were taken off
the tree with the tables and hung on the net above the nearest leaf buffer;
the builder then left their flops without a tree, and a gate whose group is
spread took up to 300 ps more. The hold buffers follow the hold margin, not
the tree: most come from delay lines (flop, inverter, flop) and from the
300 ps uncertainty of ``pclk``. r07 takes e1's structure with groups of at
most 20 flops and the hold margin of 15 ps.

Flow figures
------------

All stages ran from an empty build folder with the committed scripts;
placement and the clock tree stage ran twice (below), global routing and
detailed routing once.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global placement
     - 55.93% (cells 20,225 um2, tables 1,931 um2), 139,147 cells
   * - detailed placement with setup repair
     - WNS +7.6 ps
   * - clock tree with repair
     - 648 clock gates, WNS -20.8 ps, TNS -41.6 ps, hold +13.8 ps, 13,047
       hold buffers; tree 342 to 450 ps, skew 158.7 ps
   * - global route with repair
     - WNS +10.7 ps, TNS 0, hold +14.8 ps, no overflow, 18.35% of the
       resources, 842 mm
   * - detailed route (10 threads)
     - 35,864 violations after the first pass, 0 after the seventh;
       2 h 21 min; peak 48.9 GB, with 1.1 GB on the swap file
   * - routed database, extracted (``flow/eco_extract.tcl``)
     - SS setup +51.6 ps, hold +19.7 ps; FF setup +326.7 ps, hold +7.3 ps
   * - final report
     - setup +51.6 ps, hold +6.6 ps, 158,317 cells, 23,446 um2, 64.06%

The first clock tree stage stopped in hold repair with::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_242079_/Y'.

``_242079_`` is the AND gate of ``scan_out``, whose only load was the new
``scan_out`` buffer, kept do-not-touch. The buffers are now released before
the tree. The first placement stage ran with a hold margin of 25 ps, and the
stage ran again when the margin went back to 15 ps.

Detailed routing and memory
---------------------------

The route held 47.7 GB at the end of its second pass, against 47.1 GB in
r06, and went on to 48.9 GB on this 48 GB machine, where a swap file of
32 GB, made by hand for this run, took 1.1 GB. Two trial routes of the r06
database show that the memory follows the routed data, not the thread
count:

.. list-table::
   :header-rows: 1

   * - first pass
     - 4 threads
     - 10 threads, r06
     - 10 threads, two malloc arenas
   * - 10%
     - 12.2 GB
     - 14.5 GB
     - 13.4 GB
   * - 20%
     - 24.7 GB
     - 27.1 GB
     - -
   * - 30%
     - 29.8 GB
     - 31.9 GB
     - -

So no thread count brings the route within 48 GB without swap. The route
stage now checks memory and swap for 56 GB before it starts
(``scripts/route_memory.sh``), and the documents state the need.

ECO stage
---------

The extracted routed database meets the specification's 30 ps of setup at
SS (+51.6 ps) but not its 15 ps of hold at FF (+7.3 ps)::

    [INFO FLW-0942] Setup slack 51.61 against a margin of 30, hold slack 7.30 against 15.

The repair branch would then reroute on the whole die, which took over
14 GB in its first minutes on the r06 trial and has not yet been run to its
end. For time, the database went on unrepaired (``make final FLOW_ECO=0``),
so the hold margin of 15 ps at FF is not held in r07. The guard against a
database written after extraction (FLW-0946) reads 0 reordered nets on
5_route.odb and 149,692 on r06's 6_1_fill.odb.

Sign-off
--------

``signoff run signoff/kfit.toml -j 14 --record`` on the final database, with
our own checks beside it (``make -k signoff-run four-state scan-shift
clock-tree slvt-share final-floorplan``), 27 minutes::

    SIGNOFF FAIL kfit (not signed off): 19 passed; failed: gatesim, equiv, rtl,
    routing, power, ir, drc, lvs, electrical; ...

Every failure but one is a stale pending row of r06, for example::

    FAIL  rtl          6 of 8 items passed, 788 s
            fail pending/registers: nothing fails under the pending row kfit:rtl:registers: remove the row

so equivalence, the RTL comparison, the gate-level bench, power, IR drop,
routing rules, DRC, LVS and the port buffers now pass, and those rows are
removed. The one new failure is slew::

    fail slew/func/SS: 54 pins over; worst u_lane[1].u_fit.u_slots.g_entry[13].u_gate.u_icg/ENA 0.3527 ns (at most 0.32)

It lies on the enable nets of the split clock gates, and stands in
``signoff/pending``. Figures: setup +51.6 ps at SS, hold +7.3 ps at FF and
+19.7 ps at SS, shift setup +3.27 ns, power 60.7 mW on the workload, IR drop
1.59% (11.1 mV), 604 mm of signal wire, 0 router violations, 0 deck markers
beyond the 16 rules that stock blocks break (75,024 there).

Our own checks: scan shift PASS (8 chains), four-state PASS, SLVT 4.0%
PASS, clock tree FAIL (insertion 300.9 to 404.2 ps, skew 152.0 ps), and
``check_floorplan.py --final`` FAIL on chain 7, whose walk stopped at a link
of more than eight hold buffers (72 of 88 flops; the scan shift simulation
saw all 88). With the walk deepened to 64 buffers the check passes on the
same database.

Open after r07: the enable slew of the split gates, the clock tree limits,
the hold margin of 15 ps at FF (the ECO repair's reroute), and the route's
memory on a machine without swap.

With the pending list brought up to date, ``signoff run --only
electrical,equiv,rtl,lvs`` on the same database gave::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  rtl          6 of 6 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 281 s
    OPEN  electrical   11 of 13 items passed, 392 s

A whole run was not repeated, so the verdict of a full run with this
pending list (expected SIGNOFF OPEN) is not on record.
