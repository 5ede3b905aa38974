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
