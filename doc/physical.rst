Voussoir-KFIT physical design
=============================

The block is implemented flat on ASAP7 with OpenROAD-flow-scripts and our
own hooks in ``flow/``. The floorplan follows the data flow from west to
east: objects enter on the west edge into the event buffer and its three
resolution tables, the pair stage and its two angle tables sit in the
middle, and the two fit lanes fill the east, with the candidates leaving on
the east edge between them. The APB slave and the scan ports share the
south edge west of lane 1.

Outline
-------

The outline is a rectangle of 1.4:1 (width to height) sized for 56%
utilization. Utilization counts the cell area of the placed design after
scan insertion and global placement, before the clock tree and repair
(taps in, fill and decap out), plus the macro area, over the core area.
``scripts/utilization.tcl`` measures it on any database, and ``make
gplace`` and ``make final`` write it to ``utilization.txt`` and
``utilization_final.txt`` beside the results.

We sized the core from the first synthesis of the full RTL:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized logic, flops as DFFHQN
     - 19,297
   * - scan flops (20,739 swaps of DFFHQN for SDFH, +0.073 each)
     - +1,512
   * - taps, port buffers, timing-driven growth in global placement
     - +987
   * - placed cell area (measured)
     - 21,796
   * - seven tables (5 x 351.1 + 2 x 87.8)
     - 1,931
   * - core at 56% (placed cells and tables / 0.56)
     - 42,370

The first core was 244.566 x 174.69 um (4,529 sites by 647 rows, 42,723
um2), which gave 55.5% with that cell area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the measured area, so that it holds
through closure and the kit-update ECO. The carry-save multiplier (run r06)
was the last RTL change that the runs called for. On the first core its
placed cells (after scan and global placement, taps in) measured 20,198
um2, and the tables are 1,931 um2, 22,129 um2 in all. The derivation is:

- core area at 56%: 22,129 / 0.56 = 39,517 um2
- core height at 1.4:1: (39,517 / 1.4) ^ 0.5 = 168.01 um, rounded up to
  623 rows of 0.27 um, 168.21 um
- core width: 1.4 x 168.21 = 235.494 um, exactly 4,361 sites of 0.054 um
- core 235.494 x 168.21 um, 39,612 um2, which gives 55.9% with the same cells
- margins of 3.024 um (56 sites) east and west and 2.16 um (8 rows) north and
  south, which keep the die at 1.4:1 and leave room for the pins
- die 241.542 x 172.53 um, 41,673 um2

The settings are ``KFIT_CORE_WIDTH``, ``KFIT_CORE_HEIGHT``, ``KFIT_MARGIN_X``
and ``KFIT_MARGIN_Y`` in ``flow/config.mk``. Global placement on the smaller
core packs the cells differently, so the utilization that the flow reports
there differs slightly from 55.9% (run r06 gives the measured figure).

Floorplan
---------

``flow/floorplan.tcl`` runs after the core is made (``POST_FLOORPLAN_TCL``).
It finds every table by its master and its name pattern, places it with
``place_macro`` and marks it ``FIRM``, so the macro placer leaves it alone.

.. list-table::
   :header-rows: 1

   * - band
     - width
     - contents
   * - west
     - 58.7 um (24%)
     - input registers, event buffer, jet, electron and muon tables
   * - middle
     - 51.4 um (21%)
     - pair stage and pair table, cosh and cos tables, generator on its
       east side
   * - east
     - 134.5 um (55%)
     - lane 0 in the north half, lane 1 in the south half, sorter and
       output registers on the east edge between them

The 256x32 tables (8.36 x 42 um) stand flush with the north core edge, each
behind a 5 um channel on its west side. Their pins are all on the west edge
on M4, with read data at one end and address, enables and clock at the
other. We place them in MX, so the pins face their channel and the address,
enables and clock sit at the south end, next to the logic under the tables.
The jet, electron and muon tables follow each other from the west core
edge, and the cosh and cos tables from the west edge of the middle band,
each behind its channel.

Each 64x28 seed table (14.63 x 6 um) is placed at the middle of its lane's
region, in R0 with its pins facing west towards the generator, because the
seed read is inside the lane's 16-cycle loop. A 3 um channel lies on its pin
side.

Every channel is a soft placement blockage. Global placement keeps logic
out of it, while repair and legalization may still put buffers there. The
channel width is set by the wires rather than by the buffers: 74 signal
pins leave each 42 um edge, and 5 um holds 138 M3 and 104 M5 tracks to turn
them south. Five hold buffers on each of the 42 inputs (BUFx2 or HB1xp67,
0.07 um2 each) take about 15 um2, 7% of the 210 um2 channel. Rows are cut
1 um around every table (``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``).

After global placement the unit centres fall where the plan puts them:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - centre (um)
   * - ``u_event``
     - 2,037
     - 36, 112
   * - ``u_pair``
     - 3,872
     - 65, 71
   * - ``u_comb``
     - 2,436
     - 81, 98
   * - ``u_lane[0]``
     - 5,349
     - 161, 116
   * - ``u_lane[1]``
     - 5,322
     - 146, 45
   * - ``u_sort``
     - 1,116
     - 219, 84
   * - ``u_regs``
     - 594
     - 41, 38

The pair stage's registers depart from the plan, which puts the stage and
its pair table in the middle band beside the cosh and cos tables. The
placed picture (``runs/placed.png``) shows them well south of the tables.
On run r13's placed database the stage's 3,880 flops have their centroid
at x = 51.0, y = 60.8 um, 67.6 um south of the tables' south end (y = 128.3
um) and 15.7 um west of the cosh table. Most of them hold the pair table
(``u_pair.pair_m2``, 3,168 flops), whose centroid lies 79.8 um south of the
tables, and 61% of those sit in the west band.

Pins
----

``flow/pins.tcl`` constrains each group of ports to its edge segment before
pin placement (``PRE_IO_PLACEMENT_TCL``), and the pin placer orders them
within the segment after the cells placed so far. Pins on the west and east
edges are on M4, pins on the south edge on M5.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - segment
   * - ``obj_valid``, ``obj_sof``, ``obj_data``, ``clk``, ``rst_n``
     - west
     - from 4 um to 46 um below the top, under the tables
   * - ``cand_valid``, ``cand_data``
     - east
     - 60 um centred on the middle, between the lanes
   * - APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``) and scan
       (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``)
     - south
     - from 4 um to the west edge of the lane 1 region
   * - ``VDD``, ``VSS``
     - top
     - M9 straps

Constraints
-----------

There are two modes, each with its own file, arranged by clock and then by
interface. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - item
     - ``flow/kfit_func.sdc``
     - ``flow/kfit_shift.sdc``
   * - ``clk``
     - 1136.4 ps, uncertainty 35 setup, 10 hold
     - 10 ns, same uncertainty
   * - ``pclk``
     - 10 ns, uncertainty 300
     - 10 ns, uncertainty 300
   * - ``scan_mode``, ``scan_en``
     - 0 by case analysis
     - 1 by case analysis
   * - object stream in, candidate stream out
     - 500 ps in, 620 ps out (``clk``)
     - 5 ns both ways
   * - APB in and out
     - 5 ns both ways (``pclk``)
     - 5 ns both ways
   * - ``scan_in``, ``scan_out``
     - chains 0 to 6 on ``clk``: 500 in, 620 out; chain 7 on ``pclk``: 5 ns
     - 5 ns both ways, chain 7 on ``pclk``
   * - ``rst_n``, ``presetn``
     - asynchronous: one ``clk`` period, no hold check
     - asynchronous: one ``clk`` period, no hold check
   * - ``pclk`` to ``clk`` and back
     - one ``clk`` period, no hold check
     - one ``clk`` period, no hold check

Both files take 5% derates early and late on cells and nets, and 10% on the
tables, whose only view is typical. Every input is driven by a
BUFx4_ASAP7_75t_R, clocks included, and every output carries 5 fF. Port
delays count from the mean clock arrival at the registers (``at_mean_arrival``
from the sign-off package), so they follow the tree once it is built.

The crossings are the four-phase handshake between the APB slave and the
core. Request, acknowledge and the core-in-reset flag pass through
two-flop synchronizers without reset, and the address, write data and
direction (and the read data on the way back) are held while the request
(acknowledge) is high. Every path between the clocks is bounded to one core
period with ``-ignore_clock_latency``, so the held word settles before its
synchronized request is seen, and has no hold check. The reset pins are
bounded in the same way into their synchronizers. There is no false path
for setup and no clock group.

The flow reads the functional file with ``KFIT_SCAN_FREE`` set, which
leaves ``scan_mode`` and ``scan_en`` open and untimed. The scan input of
every flop is timed in any case, because SDFH's setup arcs carry no
condition, and with ``scan_mode`` open the path from each chain's last flop
to ``scan_out`` is repaired too. The port delays are read again after the
clock tree (``flow/post_cts.tcl``), with ``clock_tree_built`` set, ahead of
timing repair.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``: SS, 0.63 V, 100 C) with
the slang front end and the file list of ``design.json``
(``flow/design_files.py``), so the flow and sign-off read the same RTL.
Following the kit notes for designs of this size, the adder map is empty,
Yosys runs without its own ABC pass (``SYNTH_ARGS = -noabc``) and the flow's
ABC maps for delay, with LVT, RVT and SLVT available and LVT first, so that
flops and clock buffers are LVT.

``DONT_USE_CELLS`` must be given on make's command line, because the
platform sets it after our configuration. ``flow/flow.mk`` keeps the
platform's bans of the weak x1p and xp cells but frees the HB delay cells
(HB1xp67 to HB4xp67) for hold repair, bans DFFHQx4 (it has no scan twin, so
every flop maps to DFFHQN), bans the falling-edge scan flops, and bans every
ICG except ICGx1, which the clock gate wrapper instantiates.

Scan
----

``flow/scan_insert.tcl`` inserts scan by odb, because the stock scan
replacement fails on this kit and ``execute_dft_plan`` mixes clocks within
a chain.

- After the floorplan, every DFFHQNx1 to x3 becomes the SDFHx1 to x3 of the
  same threshold flavour. odb only swaps masters with equal pins, so the
  scan flop is a new instance that takes over D, CLK and QN and then the
  name. Any other sequential cell stops the flow.
- After global placement, the flops of each clock (as the timer sees them,
  through the clock gates) are cut into twice as many columns as the clock
  has chains, each with the same number of flops. A chain runs north
  through one column and back south through the next, so both its head and
  its tail lie at the south edge, where ``scan_in`` and ``scan_out`` are.
  Along a column the flops are taken in sections of 21.6 um, and within a
  section the flops behind one clock gate follow each other, each group
  along a serpentine of 2.7 um rows. A scan hop between two branches of the
  tree needs hold buffers almost always, so such hops are kept few. On the
  r06 placement this order has 666 of them, the earlier order by rows 44
  (but with every tail in the north) and a plain serpentine 8,120.
- SE goes to ``scan_en``, the head's SI to ``scan_in[n]``, and the tail's QN
  to the input of placeholder buffer ``n`` in ``u_scan_tail``, whose tie cell
  is then removed. After detailed placement each ``scan_out`` port gets a
  buffer of its own beside its pin (``flow/post_place.tcl``), kept from
  removal by later repair, since global placement buffers every other port
  but not these. A chain never ends on a synchronizer's first stage: such
  a flop is moved away from the tail.
- SDFH has only QN, so every stage inverts. The order of each chain, from
  ``scan_in`` to ``scan_out``, is written to ``scan_chains.txt`` in the
  build folder for the scan shift simulation: a line ``chain N CLOCK COUNT
  scan_in[N] scan_out[N]`` and then one flop a line, named as in the
  database (brackets escaped, as in the netlist).

In the final database of run r07 the chains hold 3,011 or 3,012 flops on
``clk`` and 88 on ``pclk``, as walked by ``scripts/scan_netlist.tcl``.

Clocking
--------

The ``clk`` tree drives flops, clock gates and tables. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``) rather than at the
platform's 51 ohm/um average, and the tree is routed from M4 up.

Synthesis gives one clock gate to each enable, 116 in all, and some drive
over a thousand flops spread across 70 um (each pair bank 1,650). The tree
below such a gate is deep, so its flops were clocked well after the gate's
own pin. Before the tree is built (``flow/pre_cts.tcl``,
``flow/clock_gates.tcl``) each gate is therefore copied once for each
compact group of at most 20 of its flops, found by halving the group along
its longer side, and every copy is placed at the centre of its group. The
copies share the gate's clock, enable and test enable, so the logic is
unchanged. This gives about 650 gates that each drive their flops directly.

The tree builder puts the gates on a tree of their own and balances the
gated flops against the ungated ones. The tables' clock pins are taken off
the net before the tree is built, because the builder would give them a
macro tree of their own, clocked well ahead of the flops. Afterwards
(``flow/post_cts.tcl``) each table gets a leaf buffer of its own, of the
same cell as the nearest leaf buffer of an ungated flop and driven from the
same tree net, so the table's clock reaches ``clk`` through buffers only and
arrives with its logic's. A leaf counts as ungated when its net reaches the
clock port through buffers and inverters alone. In run r06 the hook took
the nearest flop's leaf, which for the lane 0 seed table lay behind a lane's
clock gate, and equivalence failed.

We hold the built trees to two limits at SS, which ``scripts/clock_tree.tcl``
checks on the final database with its extracted parasitics. The insertion
delay of every register must stay under 400 ps, and the skew between any
launching and capturing register must stay under 114 ps, a tenth of the
``clk`` period, without the uncertainty that the timer adds. The skew is the
timer's worst setup pair, in which a clock gate's pin counts as a capturing
register. The same limits apply to ``pclk``. The script fails on a missed
limit and on a report that it cannot read. On the floorplan database, whose
clocks are not built yet, it reads 18.7 ns of insertion and fails.

The limits are not met. Trials on the r06 placement (run r07 record) gave:

.. list-table::
   :header-rows: 1

   * - structure
     - insertion (ps)
     - skew (ps)
     - hold buffers
   * - r06: stock tree, 116 gates
     - 287 to 412
     - 240
     - 12,301
   * - gates split to at most 24 flops
     - 341 to 442
     - 163
     - 12,634
   * - gates split and hung on the leaf level by script
     - 314 to 628
     - 286
     - not counted
   * - gates split, levels balanced, gate clusters of 20 within 40 um
     - 328 to 438
     - 179
     - 21,763 (hold margin 25 ps)
   * - gates split, levels balanced, register clusters of 30 within 60 um
     - 326 to 448
     - 184
     - 21,839 (hold margin 25 ps)

Splitting the gates cut the skew by a third, and the flow keeps it with the
tree builder's own settings. The worst pair is now a flop that launches into
a clock gate's enable, since the gate's pin is clocked ahead of its flops by
the gate's own delay, and the tree takes six or seven levels of buffers at
SS. Hanging the gates on leaf nets by script left their flops without a
tree of their own, and a gate driving flops spread over its group took up
to 300 ps. The hold buffers come mostly from short paths (a flop, an
inverter and a flop in every delay line) and from the 300 ps uncertainty of
``pclk``, not from the tree, so their count follows the hold margin.

Timing repair runs after the tree at the slow and fast corners
(``CORNERS = slow fast``), setup with a margin of 40 ps and hold with
15 ps. ``pclk`` drives only the APB slave, its synchronizers and the chain
7 flops.

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps as in the kit's grid
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps as in the kit's grid
   * - M7
     - vertical
     - 0.544
     - 5.4
     - joins M6 to the mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and block pins

- The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from
  M8 to M9 0.114 um, because pdngen's default arrays break the deck's cut
  spacing there.
- M8 and M9 get a resistance (8.4 and 8.9 mohm per square) in
  ``flow/set_rc.tcl``, since the platform gives them none and the drop
  analysis stops without it (PSM-0021).
- The tables bring VDD and VSS as M4 bars across their width. A macro grid
  puts M5 straps (0.12 um at 2.16 um) over each table, joined to the bars
  below and to the M6 straps above: 220 vias per net on each 256x32 table
  and 56 on each 64x28 table.
- Signals stay on M2 to M7 (``MAX_ROUTING_LAYER = M7``), and M8 and M9 carry
  only the grid.

For the static drop the tables count 2.0 mW per 256x32 and 0.8 mW per 64x28,
11.6 mW in all, and the limit is 2% of the supply (14 mV at 0.7 V).
``signoff`` judges it on the final netlist with the workload's activity.
``scripts/ir_drop.tcl`` gives an earlier estimate at TT on a placed
database, fed over the M9 pins, with the logic toggling at 10% of the core
clock. On the r06 clock-tree database that is 83 mW, and the grid above
drops 11.0 mV on VDD (1.58%) and 11.1 mV on VSS (1.59%).

M6 and M8 both run east to west, so the mesh reaches the kit's straps only
through M7, and pdngen stops (PDN-0179) when no M7 strap crosses them. We
kept the M7 straps at 5.4 um, since on the same database the drop rose to
15.9 mV on VDD (2.27%) with M7 at 10.8 um and to 20.0 mV (2.86%) at 21.6 um
(grid study of run r07). The M7 straps take about a quarter of its tracks.
M8 and M9 carry no signals.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views``, from
``6_final.odb`` or from the database that ``VIEWS_ODB`` names.
``scripts/views.sh`` runs ``scripts/views.tcl`` once for each view or corner,
and takes a list of steps (``gds lef verilog SS TT FF func shift``) when only
some are wanted. ``make views`` writes the frozen database's views into
``build/views/frozen``; ``make views-eco`` writes the ECO database's into
``build/views/eco``, extracted and timed on the updated kit.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kfit.gds``
     - copy of ``6_final.gds``
   * - ``kfit.lef``
     - abstract with every occupied layer blocked
   * - ``kfit.v``
     - netlist without fill, decap and tap cells
   * - ``kfit_SS.spef``, ``kfit_TT.spef``, ``kfit_FF.spef``
     - parasitics from OpenRCX with the kit's rules (the updated rules for
       the ECO database)
   * - ``kfit_SS.lib``, ``kfit_TT.lib``, ``kfit_FF.lib``
     - timing models of the functional mode
   * - ``kfit_func.sdc``, ``kfit_shift.sdc``
     - constraints of each mode as read on the layout, clocks propagated

- The kit's rules hold a single model, so the SPEF files of the three
  corners are the same extraction, as in the flow's final report. A database
  without routes gets SPEF estimated from placement, with a warning.
- Each timing model is written in a session with only its own corner's
  Liberty. With both corners loaded, the FF model took the SS clock to
  output (536 ps against 329 ps on ``cand_data[0]``, on the r05 clock-tree
  database).
- The models are read from a copy of the functional constraints without
  ``set_driving_cell`` (``build/views/undriven``), because
  ``write_timing_model`` counts the BUFx4 on ``clk`` into every arc. At SS
  that moved clock to output and hold by about 50 ps.
- Port delays refer to the register nearest the mean clock arrival at both
  corners, so the SDC is written with both corners and both SPEF files
  loaded. Each written SDC is then read in ``sta`` on the netlist and SPEF
  alone, and must give the same worst setup and hold slack as the database.
- Every step removes its outputs first and again when it fails. A missing or
  stale input, a tool error, a name in an SDC or SPEF that matches nothing,
  a LEF pin without shapes and a netlist that still holds physical cells
  each stop it.

Flow and checks
---------------

``flow/flow.mk`` holds the stages, which the top Makefile includes:

.. list-table::
   :header-rows: 1

   * - target
     - ORFS steps
     - result
   * - ``synth``
     - Yosys, odb
     - ``build/flow/base/synth.v``
   * - ``floorplan``
     - floorplan, macros, taps, grid
     - ``2_floorplan.odb``
   * - ``gplace``
     - global placement, pins, global placement with pins, scan stitch
     - ``build/flow/base/placed.odb``, ``scan_chains.txt``
   * - ``place``
     - repair_design, detailed placement, setup repair
       (``flow/post_place.tcl``)
     - ``3_place.odb``
   * - ``cts``
     - clock tree, table clocks, repair
     - ``4_cts.odb``
   * - ``grt``
     - global routing with repair of the design rules 30% inside the slew
       limit, of the worst tenth of the setup endpoints and of hold
     - ``5_1_grt.odb``
   * - ``route``
     - detailed routing, fill cells
     - ``5_route.odb``
   * - ``repair``
     - extraction of the routed database in a session of its own; where it
       misses a margin or a slew or capacitance limit, faster thresholds for
       the drivers of slew misses and slower ones for the launching flops of
       hold misses, then leaf clock buffers for hold misses whose launching
       flop is RVT already (``flow/eco_swaps.tcl``), which need no new wire; buffers
       and an incremental route only with
       ``KFIT_ECO_REROUTE=1`` (``flow/eco.tcl``); ``FLOW_ECO=0`` passes the
       database on
     - ``6_1_fill.odb``
   * - ``final``
     - final report, extraction, GDS
     - ``6_final.odb``, ``6_final.gds``
   * - ``eco-swap``
     - kit-update ECO: copy of the frozen ``6_final.odb`` as
       ``5_0_start.odb``, every banned flop swapped in place for the
       same cell in an allowed threshold (``flow/kit_swap.tcl``)
     - ``eco/5_0_swap.odb``
   * - ``eco-remap``
     - every banned AOI or OAI stack replaced by two allowed cells of the
       same function, placed beside it by legalization with every other
       cell locked, and the touched nets routed globally
       (``flow/eco_remap.tcl``, see "Kit-update remap")
     - ``eco/5_1_remap.odb``
   * - ``eco-route``
     - detailed route of the touched nets with every other wire held
       (``flow/eco_route.tcl``, ``flow/eco_hold.tcl``)
     - ``eco/5_2_eco_route.odb``
   * - ``eco-route-fix``
     - rounds of the router's check with every net plain and a route
       again of the nets that new markers name
       (``flow/eco_route_fix.sh``, see "Kit-update remap")
     - ``eco/5_route.odb``
   * - ``eco-repair``
     - the ``repair`` stage on the updated kit: its Liberty copies, layer
       RC, extraction rules and banned cells, margins of 10 ps setup and
       the specification's 15 ps hold
     - ``eco/6_1_fill.odb``
   * - ``eco``
     - final report, extraction and GDS on the updated kit, utilization and
       banned-cell count
     - ``eco/6_final.odb``, ``eco/6_final.gds``
   * - ``eco-ref``
     - the RTL synthesized again on the updated kit's Liberty copies, the
       banned masters DONT_USE: the ECO's reference for sign-off's
       equivalence, size and gate-level checks
     - ``eco_ref/1_2_yosys.v``

Every stage runs at 8 threads pinned to CPUs 7 to 14 (``FLOW_CORES``,
``FLOW_CPUS``) and keeps the database of each step. Detailed routing and the
repair stages run at 14 threads on CPUs 1 to 14 (``FLOW_ROUTE_CORES``,
``FLOW_ROUTE_CPUS``), since nothing else of the flow runs beside them; up to
r10 they ran at 10. The router takes each pass in groups of tiles and
keeps every tile's worker until its group ends, so its memory follows the
routed area more than its threads: on the r06 database it held 12.2, 24.7
and 29.8 GB at 10, 20 and 30% of its first pass with 4 threads, and 14.5,
27.1 and 31.9 GB with 10 (run r07 record). Under the C library's allocator
the memory of the finished workers stayed with the process, and the route
grew to 48.9 GB in r07 and 49.0 GB in r13, more than this 48 GB machine
holds; both finished on a swap file. In a trial of the router on r13's
global-route database at 14 threads (run r14 record), at 20% of the first
pass, ``malloc_stats`` counted 5.8 GB in use of the 31.1 GB that the
allocator's arenas held, and ``malloc_trim`` took the process from 33.0 to
9.8 GB. The earlier allocator trials (two arenas, and jemalloc at 10% of
the first pass, run r10 record) read the router inside its first group of
tiles, where the workers are all still alive, so they could not show it.
The route stage therefore runs the router on jemalloc (Debian's
``libjemalloc2``, ``LD_PRELOAD``), set to hand freed pages back within a
second (``FLOW_ROUTE_MALLOC_CONF``). Run r14 routed r13's global-route
database that way with the swap file turned off: the stage peaked at
42.4 GB (40.4 GiB), against 49.0 GB in r13, inside a group of tiles of its
second pass, and the router fell to about 5 GB at the end of each pass,
where it had held 43 to 45 GB; the routed database came out byte for byte
r13's, in 1 h 39 min. The live workers of one group, about 41 GB, are now
the peak, and ``detailed_route`` has no option that makes a group smaller.
``scripts/route_memory.sh`` stops the stage before the router when jemalloc
is missing or rejects the settings, since the loader would only warn and
the router would run on the C library's allocator, and when memory and swap
together hold less than 44 GiB (``FLOW_ROUTE_MEMORY_GB``, the peak and
about a tenth); ``make
route-memory-faults`` shows each of these cases fail. ``flow/stage.sh`` runs a
stage only when the content of its inputs has changed since its last
successful run: the previous stage's database, the stage's own scripts, the
``DESIGN`` section and the stage's own section of ``flow/config.mk``, and
the make command. Dates play no part. Floorplan and global placement
leave out the flow's metrics report (``SKIP_REPORT_METRICS=1``), which
writes no database: without it both stages wrote r13's databases byte for
byte, and CI, which runs them, passed a rehearsal in 19 min 3 s against
20 min 8 s. ``FLOW_ONLY=1`` runs one stage on the
results at hand, without its upstream stages.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global-route parasitics read better than extraction at both ends of the
spread. In r07 the enable nets of the split clock gates met the 0.32 ns slew
limit at global route and reached 0.353 ns extracted, and hold at FF read
+14.8 ps at global route against +7.3 ps extracted. The design-rule repair
at global route kept 15% off the slew limit from r09 on, which cleared those
nets. In r10 a net with a wider spread came up: ``net6871``, a BUFx8 that
placement repair put on 89 loads, read 237 ps at its worst pin at global
route, 320 ps on the flow's extraction and 329 ps in sign-off at FF, 35%
more than the estimate. Its wire capacitance was not the cause (18.7 fF
estimated, 17.0 fF extracted), so the estimate underrates the resistance of
the routed net. The repair at global route now keeps 30% off the limit. On
r10's global-route database that margin adds 37 buffers on 25 nets and takes
the worst pin of ``net6871`` to 77 ps (a probe session, not a run). A hold margin of
23 ps at global route was tried in r09 and dropped: it found 11,419
endpoints to repair there, against the 562 that missed 15 ps on r07's
extracted wires, so it would have bought the 562 with some 11,000 buffers.

The ``repair`` stage reads the extracted routed database. What it may change
without new wires comes first: the driver of a net that misses the slew
limit takes a faster threshold of the same cell, which shares its footprint
and pins, and the flop that launches a path under the hold margin takes a
slower one. Data cells cannot carry the hold repair: on r09's clock tree
database the 40 worst hold paths at FF held 12 data cells, all RVT, the
slowest threshold, and 29 of them ran from one flop straight into the next.
The flow builds LVT flops, since ``ASAP7_USE_VT`` names LVT first, so the
launching flop can still go to RVT, whose clock-to-output at FF is about
9 ps longer (SDFHx1 into 5.8 fF: 43.3 against 53.1 ps falling, in the kit's
Liberty). A flop
is swapped only where every path from it keeps ``SETUP_SLACK_MARGIN`` (40
ps) at SS, which leaves the kit update its room. A slower flop also needs
about 0.5 ps more hold at its own scan input, so a swap that takes one of
its inputs under the margin stands only where the flop feeding that input
can still go slower, and the next round swaps that one. Every round ends on
a full timing update, because after the swaps the incremental update read
-652 ps of setup at a clock gate's scan enable that a full update gave as
met (a probe on r11's routed database). On r11's routed database the stage
swapped 559 flops in two rounds and took hold at FF from +6.69 to +14.89
ps on the flow's extraction, with setup unchanged at +48.66 ps (run r12
record). The one endpoint left under 15 ps is fed by an SDFHx2 flop that is
RVT already.

Such an endpoint moves a clock edge instead. Its capturing flop
(``u_event.g_half[0].invm_store[11]``) sits behind the event store's clock
gate and is clocked 34 ps after the launching flop at FF, so the leaf
buffer of the capturing flop takes a faster threshold, or that of the
launching flop a slower one. Each such swap moves every flop on the leaf,
so it is judged on a full timing update and stands only where the endpoints
under the margin become fewer, the worst hold does not fall, setup keeps
``SETUP_SLACK_MARGIN`` (or its value before) and no slew limit is missed.
In a probe on r12's repaired database, the gated branch's BUFx24 with eight
flops went from LVT to SLVT and took hold at FF from +14.89 to +15.00 ps
with no endpoint under 15 ps, setup unchanged at +48.66 ps, in one trial
of 48 s. Run r13 made the same swap and signed off at +15.0 ps of hold at
FF on both databases, the ECO's after three flop swaps of its own (run r13
record). The swapped buffer drives neither end of the clock tree's worst
pair, so the clock figures did not move.

Buffers need new routing, and the router then works on the whole die: on
r07 the incremental route of 578 hold and 32 slew buffers took the full
route's memory (44.6 GB), stopped three times with DRT-1231 on nets that the
repair had not touched, and was given up after 3 h 29 min (run r08 record).
That branch therefore runs only with ``KFIT_ECO_REROUTE=1``.

In r10 the enable nets of the split gates met the slew limit on the
extracted wires, so the margin at global route cured them. One other net
then missed at FF: ``net6871``, 89 loads on a BUFx8 from placement repair,
with 35 inputs over 0.32 ns. Its SLVT flavour left 26, at 0.329 ns at most,
and the updated kit's heavier wires took it over the limit at every corner
of the ECO database. We did not add a fanout limit, since the net's fanout
was not the cause: its estimate read 237 ps with the extracted capacitance
matched, so the margin at global route went to 30%, as above. In r11 the
net kept its driver and its 89 loads, but global routing gave it another
route: the pin that read 237 ps in r10 read 168 ps, with the driver's
output at 144 ps in both. So r11 does not show that the margin alone cures
such a net. The repair added 109 buffers on 53 other nets, the worst data
pin read 224 ps at global route, and sign-off's worst slew was 0.259 ns at
FF on the frozen database and 0.274 ns on the ECO database, 46 ps inside
the limit (run r11 record).

``make flow-check`` holds the placed database to the plan:

- ``scripts/check_placed.tcl`` reads each mode's constraints on the placed
  database and fails on an unconstrained endpoint, a constraint that matches
  no object or no path, a macro off the grid, outside the core, overlapping
  another or not fixed, and a supply pin off its net, a supply without a
  block pin or a grid that does not reach every fixed instance. In shift
  mode OpenSTA passes no clock edge through a clock gate whose SE is held
  at 1, so the registers behind the gates read as unconstrained there. The
  check counts those apart and leaves them to sign-off, which times them.
- ``scripts/check_floorplan.py`` checks the aspect ratio, utilization
  between 54% and 58%, the band, edge and orientation of every table, the
  soft keep-out on each pin side, the edge and layer of every pin, supply
  pins on M9 only, no special wiring on signal nets, routing layers M2 to
  M7, and the chains traced in the database: 7 on ``clk`` and 1 on
  ``pclk``, none mixing clocks, each ending on its ``scan_out`` buffer and
  as long as ``scan_chains.txt`` says.

``make flow-check-faults`` shows each check failing on its case under
``tests/cases``: ``placed_unmatched_port`` bounds a port that does not
exist, and ``floorplan_turned_table`` turns the cos table to R0 and removes
the jet table's channel.

Kit-update remap
----------------

Under the stack rule the kit update bans AOI211 and AOI221, and the frozen
database holds 377 of them (170 AOI211x1 and 207 AOI221x1 in runs r13
and r15). Neither has an allowed cell of its footprint, so the ECO
replaces each by two allowed cells of the same function
(``flow/eco_remap.tcl``). The output cell keeps the banned instance's
name, place and orientation, and a pre-stage (named with ``_pre``) feeds
its last input through a new net (``_stack``):

.. list-table::
   :header-rows: 1

   * - banned cell
     - form
     - output cell
     - pre-stage
     - inputs on one stage
   * - AOI211 (A1, A2, B, C)
     - A
     - AOI21 (A1, A2, n)
     - OR2 (B, C)
     - A1, A2
   * - AOI211
     - B
     - NOR3 (n, B, C)
     - AND2 (A1, A2)
     - B, C
   * - AOI221 (A1, A2, B1, B2, C)
     - A
     - AOI21 (A1, A2, n)
     - AO21 (B1, B2, C)
     - A1, A2
   * - AOI221
     - B
     - AOI21 (B1, B2, n)
     - AO21 (A1, A2, C)
     - B1, B2
   * - AOI221
     - C
     - NOR2 (n, C)
     - AO22 (A1, A2, B1, B2)
     - C

The form is chosen by timing on the updated kit: the step extracts the
database after the flop swaps with the update's rules, reads the setup
slack at SS and the hold slack at FF of every input pin, and keeps the
input group with the least setup slack on one stage. The other groups go
through the pre-stage, which costs them a stage of delay and adds to
their hold slack. A new cell on a path with less than 100 ps of setup
(``KFIT_REMAP_FAST_SLACK``) takes the SLVT flavour, the others keep the
banned cell's. An AO21 or AO22 pre-stage is itself an AOI stage behind an
inverter, and NOR3 a stack of three, neither of which the rule names.
The form per instance and the slacks that chose it are in
``build/flow/reports/asap7/kfit/eco/5_1_remap_forms.rpt``.

These are the only cells that change. The step removes the fillers within
5 um and three rows of each new cell, locks every other cell, legalizes
the new cells with ``detailed_placement`` and puts back every removed
filler that no new cell overlaps, under its own name. The gaps left beside
the new cells get fillers of the same flavour, widest first, because
``filler_placement`` takes the restored fillers for empty space and places
over them. The step fails when any other cell has moved.

Routing starts from the routed database's global routes: the wires of
every net on a new cell are removed and ``global_route -end_incremental``
routes them again, after which the step compares the worst setup slack on
the global routes with its value before the remap and stops before
detailed routing when it fell by more than 5 ps
(``KFIT_REMAP_SETUP_LOSS``). The estimate on global routes does not match
extraction on this database, so the step judges what the remap takes
rather than the sign. It also reads the global route's overflow, by
layer, from the GCell grid in which the router leaves each GCell's
capacity and usage (``flow/grt_overflow.tcl``), and stops on any; on r16's
remap database it read 0 on M2 to M7 (M2: 1,422,154 tracks used of
1,870,929), and ``make eco-overflow-fault`` shows it stopping when one
GCell's usage is raised above its capacity. The detailed router then works on the touched nets
only: in a session of its own every other routed net is made special, its
wires copied as special wiring that the router treats as fixed, its own
wire detached (on writing back, the router removes the wire of every net
that has one) and its guides set aside, because the router stops on the
guides of special nets (DRT-0218). The held nets' cell pins are
disconnected for the route, so that the router takes them as pins of no
net and keeps clear of them: with them on special nets, its write-back
crashed in ``dbITerm::setAccessPoint`` after a clean route of 14 minutes,
and with access points found beforehand by ``pin_access`` and the route on
``-no_pin_access`` its first pass took 22 minutes and 46.2 GB and left
10,433 violations, against about 4 minutes and 5,267 (run r15 record).
Pins, wires and guides are put back after the route.

The hold has a cost that sign-off showed in run r15: the router does not
check corner spacing and end-of-line keep-out against special wiring, so
it finished with 0 violations of its own while sign-off found 197 of
those rules broken between new and held wires, and 3 DRC markers at the
same places. A plain route over the routed ECO database works on the whole
die (in a trial after r15 its first pass took 21 minutes and left 3,579
violations), so the route is repaired in rounds instead, as a stage of its
own (``make eco-route-fix``, ``flow/eco_route_fix.sh``). Each round checks
the last database with the router's own check over the whole die, every
net plain (``flow/eco_drc.tcl``, in strips of 60 um), and the frozen
database the same way once. That check also marks shapes of the frozen
database, which passes sign-off's routing check (287 markers over the
die), so only a marker that the frozen database lacks, by rule, layer and
box, counts as new. The nets that the new markers name lose their wires
and are routed again with every other wire held, as above. The stage
writes ``5_route.odb`` once a check finds no new marker, and fails after
eight rounds (``ECO_FIX_ROUNDS``; ``make eco-route-fix-fault`` shows it
failing with none allowed). On r15's ECO route, in a trial before run r16,
the checks found 212 new markers (sign-off had found 197), then 41 and 11,
and each round took about 10 minutes, the check 2 min 15 s at 14 threads
and 15.4 GB.

Most markers that the rounds leave are corner spacings on M2 at cell
pins, between the access via of a routed net and that of its neighbour on
the same cell, and the router reports its route clean around them: routed
again, the nets come back to the same places. Run r16 therefore first took
the nets with wires within 0.3 um of a marker that an earlier round had
found too into the round as well; its checks found 212, 41, 11, 16 and 22
new markers, so that repair did not converge, and the run went on from the
second round's database, on which sign-off found 6 corner-spacing
violations, all of them among the 11 that our check found there (run r16
record). Two other ways were tried on r16's build after the run: keeping
plain, not special, every net within 0.2 um of the routed nets' guides
(26,492 nets in the first round) took a round 33 minutes and left 17 new
markers after the first round and 13 after the second, among them the
same corner spacings; keeping plain the nets on the cells that the routed
nets reach was still in its first pass after 20 minutes and was stopped.
What the rounds do now is block the places: a marker that two checks
have found (this round's and an earlier one, or two earlier ones) becomes
a routing blockage, its box grown by 0.01 um (``KFIT_FIX_BLOCK``), for the
round's route, and is removed after it. A blockage stands in the gap that
its marker marks; where a routed net cannot leave it (a pin whose only
access is there; the router then reports a short or a spacing with the
blockage), the round is tried again with that net held, at most three
tries, and the other nets of the marker go round the blockage. These were
trials on r16's build after the run, from the second round's database (11
new markers, 10 of them found before): blocking the repeated markers took
the new markers to 10, 2, 1 and then 0 in four rounds, the first three of
them in a second try (3, 2 and 2 nets held); the check after the fourth
found only the 277 markers that the frozen database has as well. The 2 left after the second of them were places
that the round before had blocked, so the last of those rounds blocked
every place that two checks had found (19 blockages), which is the rule
now. A stage run on r16's
build that blocked every earlier new marker instead (212 blockages in the
second round) did not get through that round: its first try left 3 nets
on blockages, and its second, with the router stopped after 20 passes,
left a short between two routed nets; that rule and that limit were
dropped. No stage run has yet gone through the rounds with the rule now
committed: one on r16's build from the held-wire route was in its second
round when these notes were written.

A net with a wire or via on M1 or M2 over a new cell loses its wires and is routed again as well, since held it could block the
cell's pins and leave a short. In a trial on r13's ECO database such nets
were first left to the router with their wires in place, and the router
stopped in its third pass with DRT-1231 on the scan enable pin of an
untouched flop, as in run r08; a net so named loses its wires and the
route starts again, at most three times. After the route the held nets
get their wiring and guides back, and the step fails if any of them
changed its shapes. The route runs under jemalloc at 14 threads like the
route stage, and ``scripts/route_memory.sh`` checks memory and swap before
it (``ECO_ROUTE_MEMORY_GB``, 44 GiB). In run r15 it routed 3,092 nets in
11 min 26 s at a peak of 43.1 GB, in 7 passes. The route is pinned to its
thread count, but no second run has yet shown that it repeats exactly.

Run r08 tried the other way, an incremental route over the whole die with
every net free, and stopped three times with DRT-1231 on flops whose nets
the repair had not touched, after 3 h 29 min at 47.4 GB. Held wiring
keeps the router off those nets.

The step also lists what sign-off's ``[frozen]`` check may find changed:
the registers whose input cones hold a replaced cell, found forward from
the output cells, and the output cells that legalization moved.
``scripts/eco_frozen.py`` writes them into ``signoff/kfit_eco_frozen.toml``
as the except list, and ``make eco`` fails when the committed file differs
from the run's list. Outline, ports, pins, pin order, the clock tree, the
grid's layers above M7, every other register cone and every other cell's
place are kept. The equivalence, size and gate-level checks of the
ECO read the RTL synthesized again on the updated kit, its Liberty copies
with the banned masters as DONT_USE (``make eco-ref``): the frozen
synthesized netlist holds the 377 AOI211 and AOI221 cells, which the
copies lack. The frozen check reads its start, the frozen database, with
the corners' Liberty as well, and the start holds those cells and 32 SLVT
flops, so its logic and clock tree items read unknown cells there and stay
open as tool items in ``signoff/pending``; ``make eco-kit-checks`` runs
the frozen check on the kit's own Liberty, which describes both
databases.

Runs
----

Each run used the full RTL of ``design.json`` as synthesized at 15:14 on
the day of the first layout (147,515 cells, 21,228 um2 with the tables,
20,739 flops), at 8 threads. Setup is at SS (0.63 V, 100 C) and hold at FF,
with the functional constraints, 5% derates and the stated uncertainties,
on parasitics estimated from placement (``scripts/report_timing.tcl``).
Run A had the plain serpentine chains and the first grid (M8 and M9 at
21.6 um), run B the chains ordered by clock gate and the denser grid.

.. list-table::
   :header-rows: 1

   * - run, stage
     - WNS setup (ps)
     - TNS setup (ns)
     - WNS hold (ps)
     - note
   * - A, global placement
     - -145.7
     - -17.97
     -
     - ideal clocks, no repair since the floorplan; utilization 55.5%
   * - A, placement
     - -6.9
     - -0.17
     - -283.7
     - after setup repair; hold waits for the tree
   * - A, clock tree
     - -35.8
     - -2.74
     - +14.2
     - 16,799 hold buffers; shift mode +3,281 setup, +14.7 hold
   * - A, global route
     -
     -
     -
     - no overflow; 17.9% of the M2 to M7 resources, 900 mm of wire
   * - B, placement
     - -8.5
     - -0.21
     - -283.5
     - utilization 55.5%; ``make flow-check`` and the early sign-off pass
   * - B, clock tree
     - -26.2
     - -1.87
     - +14.4
     - 12,340 hold buffers, 176,573 instances; shift mode +3,280 setup,
       +14.4 hold; SLVT 11.9%
   * - B, global route
     -
     -
     -
     - no overflow; 18.1% of the M2 to M7 resources, 894 mm of wire; the
       denser grid took 12% of M7

Notes on the runs:

- Before setup repair at placement, the worst path ran from the cos table's
  read data through a 12-stage carry chain into ``u_pair.d_value`` (-146
  ps). After repair the worst paths are the first stage of ``kfit_mul``
  (``part_lo`` and ``part_hi``) in the generator's reciprocal and weight and
  in the lanes' loop and tail multipliers, each a few ps short (run B:
  ``u_lane[1].u_fit.u_loop.om_q[4]`` to
  ``u_lane[1].u_fit.u_loop.u_mul_u.part_hi[26]``, -8.5 ps). After the tree
  the worst is ``u_lane[0].u_fit.u_tail.s1_q[9]`` to
  ``u_lane[0].u_fit.u_tail.u_mul_a13.part_hi[30]`` (-26.2 ps).
- The first hold repair after the tree stopped with RSZ-0064 and left the
  ``pclk`` scan paths 230 to 239 ps short: 300 ps of hold uncertainty
  against about 60 ps of clock latency. A second round closed them, so the
  hook repeats hold repair while hold is missed.
- In run A, 14,487 of the 16,799 hold buffers drove a scan input directly.
  Of the 8,120 scan hops that crossed from one clock gate's flops to
  another's, 98% needed hold buffers, against 52% of the hops within one
  group. Ordering the chains by clock gate (run B) left 44 such hops and
  cut the hold buffers to 12,340, of which 10,484 still drive a scan input.
- The clock tree's mean insertion (run A) is 401 ps at SS and 255 ps at FF
  for ``clk``, 92 and 55 ps for ``pclk``. Setup skew on ``clk``, clock gates
  included, is 244 ps.
- ``make flow-check`` passed on the placed database of run B: both modes
  read without an unmatched name or exception, no unconstrained endpoint in
  functional mode, 12,891 endpoints in shift behind clock gates held open by
  ``scan_en`` (left to sign-off), macros legal, supplies connected. Its
  first run failed on 29,248 supply pins of buffers from timing-driven
  placement, which no supply net had joined; the stitch hook now runs
  ``global_connect``. ``make flow-check-faults`` showed both checks failing
  on their cases.
- With parasitics from global routing, run B read -75 ps of setup WNS
  (1,663 endpoints, worst in ``u_sort``). Repair after global routing had
  brought it to -48 ps when we stopped the run for want of time.
- Not run to the end: repair after global routing, detailed routing, the
  final report and a whole sign-off run. The drop figures above are the flow's own estimate, on the
  tree database of run A with the grid built again.
