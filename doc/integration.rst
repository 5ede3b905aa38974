Voussoir-KFIT integration notes
===============================

The block
---------

Voussoir-KFIT is the mass-constrained kinematic fit engine of the Level-1
topology trigger, one of four engines behind the crossing demultiplexer. It
takes an event of up to 12 trigger objects on a 64-bit stream at most every
88 cycles of the core clock, fits up to 56 three-object hypotheses on two
lanes, and sends the four best candidates on a second 64-bit stream exactly
252 cycles after the event's first word. Software sets it up and reads its
counters over an APB3 slave. The behaviour at the ports and registers is
given in the interface document.

The block is a flat ASAP7 hard macro with seven SRAMs inside. Its die is
241.542 x 172.53 um (41,673 um2), and the core is 235.494 x 168.21 um with
its lower left corner at 3.024, 2.16 um (final database of run r13). The
core clock ``clk`` runs at 880 MHz and the APB clock ``pclk`` at 100 MHz,
asynchronous to it. One supply pair, ``VDD`` and ``VSS``, feeds the whole
block at 0.7 V nominal. Timing is judged at the slow (SS, 0.63 V, 100 C),
typical and fast (FF, 0.77 V, 0 C) corners. Release 1.2 consists of the
frozen database and the database of the ECO that absorbs the kit update. The ECO keeps the outline,
the pins, the tables and the power grid, so what follows on placing,
connecting and powering the block holds for both. Positions, clock
arrivals, the grid and every other figure below are of run r13, the run of
release 1.2, unless a row or sentence names another run.

Ports
-----

Signal pins sit on three edges, and the north edge has none. The object
stream, ``clk`` and ``rst_n`` enter on the west edge on M4 between y = 116.2
and 126.4 um, just below the tables. The candidate stream leaves on the east
edge on M4 between y = 56.4 and 116.3 um. APB and scan share the south edge
on M5 from x = 4.0 to 110.0 um. Every pin is 0.024 um wide and reaches
0.084 um into the die, and neighbouring pins are at least 0.096 um apart,
centre to centre.

The pin placer ordered the pins within each edge segment after the cells
placed so far, so the bits of a bus are not in order along the edge. The
tables were generated from the final database of run r07, and every pin
lies at the same place in the final database of run r13. They list the
pins in order from the die's lower left corner. The function column names
the field of the object or candidate word that a bit belongs to.

.. include:: ports_by_edge.rst

Clocks and resets
-----------------

========== ======================= ============== ===========================================
clock      period                  uncertainty    drives
========== ======================= ============== ===========================================
``clk``    1136.4 ps (880 MHz),    35 ps setup,   every register but the APB slave: 21,082
           10 ns in scan shift     10 ps hold     flops, 648 clock gates and the seven tables
                                                  (run r13)
``pclk``   10 ns (100 MHz) in      300 ps setup   the APB slave, its synchronizers and scan
           both modes              and hold       chain 7 (88 flops)
========== ======================= ============== ===========================================

The two clocks are asynchronous to each other. Every path between them
belongs to the four-phase handshake of the register file. Request,
acknowledge and a core-in-reset flag cross through two-flop synchronizers,
and address, write data and direction (read data and error on the way
back) are held while the request (acknowledge) is high. The constraints
bound each such path to one ``clk`` period with ``-ignore_clock_latency``
and remove its hold check. The top needs no exception of its own for
these paths, since the block's constraints carry them.

The clock trees of run r13 reach the registers at the times below,
measured on the frozen final database of r13 with its SPEF and the
functional constraints, from the edge at the clock pin with the
constraints' BUFx4 driver. Each register's arrival is taken midway between
early and late. Clock gates and tables are not counted, as in the
constraints' ``at_mean_arrival``.

========== ====== ================= ===============
clock      corner mean arrival (ps) registers (ps)
========== ====== ================= ===============
``clk``    SS     349               324 to 376
``clk``    FF     224               202 to 248
``pclk``   SS     75                74 to 77
``pclk``   FF     47                46 to 48
========== ====== ================= ===============

Each reset pin goes to a two-flop synchronizer of its own domain and
nowhere else, and every register reset inside is synchronous, because the
kit has no scan flop with an asynchronous reset. The pins may change at any
time relative to their clocks. Both edges of a pin pass the synchronizer,
so a reset takes effect at the second rising edge of its clock after the pin
falls, and the domain leaves reset at the third rising edge after the pin
rises. The constraints bound each pin to one ``clk`` period into its
synchronizer and remove its hold check. The interface document ("Resets")
gives the minimum reset length of either pin and what each reset does
alone.

The top must provide:

- ``clk`` at 880 MHz at most, with its jitter within the 35 ps of setup
  uncertainty, and ``pclk`` at 100 MHz at most, in any phase to ``clk``,
- both clocks running for the whole of every reset, since the reset
  reaches the registers only through clocked flops,
- ``rst_n`` and ``presetn`` low for at least the minimum reset length of the
  interface document ("Resets"), in any order and at any time,
- ``pclk`` stopped only between APB transfers (it may stop while events
  flow), and ``clk`` stopped only while no event is in flight and no APB
  access is open (an event is in flight from its first object word until
  its fourth candidate word has left or it is dropped),
- ``scan_mode`` and ``scan_en`` held low in functional operation.

Port budgets
------------

Sign-off holds the block to the budgets of its limits file, and the two
constraint files give the same figures to the flow. Times are in ps, given
as the largest and the smallest delay.

=============================================== ============ ================== ==================
ports                                           clock        functional mode    scan shift
=============================================== ============ ================== ==================
``obj_valid``, ``obj_sof``, ``obj_data``        ``clk``      input 500, 0       input 5000, 0
``cand_valid``, ``cand_data``                   ``clk``      output 620, 0      output 5000, 0
``scan_in[0]`` to ``scan_in[6]``                ``clk``      input 500, 0       input 5000, 0
``scan_out[0]`` to ``scan_out[6]``              ``clk``      output 620, 0      output 5000, 0
``psel``, ``penable``, ``pwrite``, ``paddr``,   ``pclk``     input 5000, 0      input 5000, 0
``pwdata``, ``scan_in[7]``
``prdata``, ``pready``, ``pslverr``,            ``pclk``     output 5000, 0     output 5000, 0
``scan_out[7]``
``rst_n``, ``presetn``                          asynchronous at most 1136.4     at most 10,000
                                                             into the           into the
                                                             synchronizer, no   synchronizer, no
                                                             hold check         hold check
``scan_mode``, ``scan_en``                      static       0 by case analysis 1 by case analysis
=============================================== ============ ================== ==================

Every delay counts from the mean clock arrival at the block's registers,
not from the clock pin. Each constraint file names as its reference the
register whose clock arrives nearest the mean at every corner
(``at_mean_arrival`` of the sign-off package), so the budgets follow the
tree. An input delay of 500 ps asks the top to have the object word at its
pins 500 ps after the edge reaches the registers, which with the tree of
run r13 at SS is about 849 ps after the edge at the ``clk`` pin. An output
delay of 620 ps leaves that much to the top before the next edge, so the
candidate word is at its pins by 516.4 ps after the mean arrival. The
smallest delays of 0 mean that a word launched at an edge changes no
earlier than that edge's mean arrival, on the inputs and on the outputs
alike. The timing models in the views give the block's own setup, hold
and clock-to-output times from the clock pins, which the top can time
against directly.

Every input, the clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output with a load of 5 fF. A weaker
driver or a larger load at the top needs a buffer beside the pin, or a
new timing run with the top's own values. Each switching port has a buffer
of its own inside the block.

In functional mode the ``scan_in`` inputs of chains 0 to 6 reach only the
unselected scan input of their first flop, and take the object stream's
budget. ``scan_mode`` and ``scan_en`` are constants in either file, so no
change of ``scan_en`` between shift and capture is timed.

Power
-----

``VDD`` and ``VSS`` are the only supplies. There is one voltage domain,
always on, with no power switch and no level shifter. The grid inside is:

====== ========== ========== ========== ===================
layer  direction  width (um) pitch (um) role
====== ========== ========== ========== ===================
M1, M2 horizontal 0.018      0.54       rails on every row
M5     vertical   0.12       5.4        straps
M6     horizontal 0.288      5.4        straps
M7     vertical   0.544      5.4        joins M6 to M8
M8     horizontal 1.6        10.8       mesh
M9     vertical   1.6        10.8       mesh and block pins
====== ========== ========== ========== ===================

The block pins are the M9 straps, 22 for each net, 1.6 um wide and 10.8 um
apart, over the full core height from y = 2.151 to 170.379 um. ``VSS`` and
``VDD`` alternate with their centres 3.2 um apart. The first ``VSS`` strap
is centred at x = 7.024 um and the last ``VDD`` strap at x = 237.024 um
(final database of run r13). The top lands its supply on
these straps from above. Signals inside use M2 to M7, and M8 and M9 carry
only the grid.

The seven tables take their supply from M4 bars across their width, joined
by M5 straps to the core grid. Their Liberty has no power model, so sign-off
counts 2.0 mW for each 256x32 table and 0.8 mW for each 64x28 table, 11.6
mW in all.

========================================================== ===============================
figure (run r13, frozen database)                          value
========================================================== ===============================
power on the bench workload, typical corner, 880 MHz,      60.7 mW
tables included
static drop, worst rail, fed over the M9 straps            11.1 mV (1.59%), limit 2%
========================================================== ===============================

Scan and test mode
------------------

Every flop is a scan flop. The chains run on one clock each, so no chain
needs a lockup latch. Each chain runs north through one column of flops and
back south through the next, so its head and tail lie near the south edge
with its ports. ``scan_mode`` selects test mode: it holds the tables'
chip enables low and passes the chain tails to ``scan_out``, which reads 0
while ``scan_mode`` is low. ``scan_en`` selects the scan input of every flop
and opens every clock gate through its test enable. The tables are not in
any chain and have no self-test. Software reaches them only by the APB table
access.

============= ======== ====== ===============
chain         clock    flops  at ``scan_out``
============= ======== ====== ===============
0, 3          ``clk``  3,011  inverted
1, 2, 4, 5, 6 ``clk``  3,012  true
7             ``pclk`` 88     true
============= ======== ====== ===============

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are
those of run r13, whose final floorplan check traced every chain through the
final database and found each as long as the flow's chain list.

The kit's scan flop (SDFH) has only an inverted output, so every flop of a
chain inverts and the path has no other inverting cell. A bit applied at
``scan_in[n]`` appears at ``scan_out[n]`` as many shift edges later as the
chain has flops, inverted when that number is odd. Within a loaded chain,
the flop at position ``k`` from ``scan_in`` shows the bit it received
inverted when ``k`` is odd. A pattern tool that reads the netlist accounts
for this, while hand-written patterns for chains 0 and 3 must be inverted.

Shift is timed by its own constraints. Both clocks run at 10 ns,
``scan_mode`` and ``scan_en`` are held at 1, and every port has 5 ns in and
out. No chain crosses clocks, so the two shift clocks need no phase
relation. In run r13 shift closed with +3.27 ns of setup at SS on the
frozen database, and hold in both modes with +15.0 ps at FF.
Capture has no constraint file of its own.

``make scan-shift`` simulates the shift on the final netlist. It writes the
netlist from the database, builds it in Verilator with the kit's cell
models, shifts a pattern of twice the longest chain from an all-zero and an
all-one start state, and checks that each ``scan_out`` repeats its
``scan_in`` after the chain's length, with the polarity of the netlist.
In run r13 all 8 chains passed on both databases. ``make scan-shift-fault``
shows it failing on a copy with one link of chain 3 moved.

Views
-----

``make views`` writes the hand-off views into ``build/views``, from the
final database or from the one that ``VIEWS_ODB`` names. Every view but
the GDS copy is written in an OpenROAD session of its own, and every view
is then read back. A step that fails removes its outputs, so no partial
view is left.

====================================== ============================== ======================================
file                                   contents                       read back
====================================== ============================== ======================================
``kfit.gds``                           copy of the final GDS          newer than the database, a GDSII
                                                                      header, equal to its source
``kfit.lef``                           abstract with every occupied   the macro, ``clk``, and a shape for
                                       layer blocked                  every pin
``kfit.v``                             netlist without fill, decap    the module, and no physical cell
                                       and tap cells
``kfit_SS.spef`` (TT, FF)              OpenRCX extraction with the    read into the session, where a name
                                       kit's rules                    that matches nothing stops the step
``kfit_SS.lib`` (TT, FF)               timing models of the           the cell and its ``clk`` pin
                                       functional mode
``kfit_func.sdc``, ``kfit_shift.sdc``  constraints of each mode as    read in ``sta`` on the netlist and
                                       read on the layout, clocks     both SPEF files alone, with the
                                       propagated                     database's worst setup and hold slack
====================================== ============================== ======================================

Each timing model is written in a session that loads only its own corner's
Liberty, because with both corners loaded the fast model took the slow
clock to output. The models come from a copy of the functional constraints
without the driving cell, because the model would otherwise count the BUFx4
on ``clk`` into every arc. The kit's extraction rules hold one model, so the
three SPEF files are the same extraction. There is no timing model of the
shift mode, which is timed on the netlist with its SPEF and
``kfit_shift.sdc``.

The LEF blocks M1 to M9 over the bounding box of the block's shapes, from
the die's lower left corner to the full width and y = 171.194 um, so the
top routes nothing across the block (LEF of the frozen database of run
r13). On r13's databases, ``make views`` and ``make views-eco`` wrote
and read back every view, the ECO's on the updated kit's extraction rules
and layer RC.

Handed-over figures
-------------------

Both databases come from run r16 (2026-12-26), one clean rebuild of
commit ``8e44850`` from an empty build folder: the frozen one, with the
same DEF and netlist as r13's and r15's, and the ECO one, the kit update
under the stack rule. The frozen database is on the original kit and gave
SIGNOFF PASS. The ECO database is on the update's Liberty copies and
extraction rules and meets every timing target, but its sign-off fails on
routing (6 violations against wires that its route held; see "Known
limitations and open items"), so it is not a release. Slacks are the
worst of ``signoff run`` on extracted parasitics with the locked limits,
5% OCV and the stated uncertainties, in ps.

========================================== ======================== ========================
figure                                     frozen database          ECO database
========================================== ======================== ========================
setup, func, SS / TT / FF                  +48.7 / +326.6 / +372.0  +21.6 / +317.3 / +370.2
hold, func and shift, SS / TT / FF         +20.9 / +19.5 / +15.0    +20.9 / +19.6 / +15.07
setup, shift, SS                           +3,268                   +3,250
static IR drop, VDD / VSS (workload)       1.57% / 1.59%            1.57% / 1.59%
banned cells under the stack rule          409 (32 SLVT scan flops, 0
                                           170 AOI211x1,
                                           207 AOI221x1)
cells in the final netlist                 152,958                  153,335
utilization, routed / after placement      64.10% / 55.93%          64.13%
SLVT share                                 4.0%                     4.2%
``clk`` insertion, SS                      301.2 to 405.1           308.6 to 414.2
``clk`` skew, SS                           153.0                    155.3
``pclk`` insertion and skew, SS            67.2 to 83.5, 9.2        67.9 to 84.4, 9.4
========================================== ======================== ========================

The clock figures come from ``scripts/clock_tree.tcl`` on each database's
extracted wires, the cell count and SLVT share from
``scripts/slvt_share.tcl``, utilization from ``scripts/utilization.tcl``
and the banned-cell counts from ``make banned-count``.

Known limitations and open items
--------------------------------

- The frozen database passes ``signoff run`` (run r16, as r13 and r15).
  The ECO database of run r16 fails it on routing: its route holds every
  net it does not touch as special wiring, against which the router does
  not check corner spacing and end-of-line rules, and the repair of that
  route in rounds did not converge, so sign-off finds 6 corner-spacing
  violations between new and held wires (197 in r15). The ECO database of
  run r16 is therefore not handed over as a release. Its frozen comparison
  is open there as a tool item (it reads a start that holds banned cells
  with the update's Liberty) and passes on the kit's Liberty; equivalence
  and the gate-level runs pass against the RTL synthesized on the updated
  kit.
- The clock trees miss our own limits: insertion up to 405 ps against
  400 ps and skew 153.0 ps against 114 ps on the frozen database of run
  r16 (as r13 and r15), the worst pair a flop launching into a clock
  gate's enable.
  Sign-off timing passes with them.
- Hold at FF closes at the 15 ps margin of the specification and no more
  (+15.0 ps on both databases), so the top should not rely on more hold
  margin inside the block. 790 of the frozen database's flops are RVT, 559
  of them swapped for hold on the routed database; run r16's ECO swapped
  fourteen more (run r15's four). One leaf clock buffer of the event store's gated branch is
  SLVT, so that its eight flops are clocked a little earlier.
- The block holds about 138,000 synthesized cells against the 50,000 of
  the plan. The area recovery in the specification (about 17% of the cell
  area) is the first job after release 1.2 and will come with an outline
  of its own, so a later release will not fit this footprint.
- The kit update bans AOI and OAI cells with three-input stacks. A stack
  is a chain of transistors in series, and an AOI or OAI cell whose name
  gives the group sizes g1 to gk has a stack of the largest group in one
  network and of k in the other, so it is banned when either is 3 or more.
  That leaves AOI21, AOI22, OAI21 and OAI22, and bans AOI211 and AOI221.
  AO and OA cells and NAND3 and NOR3 are not named and stay allowed.
  Release 1.2's ECO was made under a narrower reading, the cells with an
  input group of three. It swapped the frozen database's 32 SLVT scan flops
  to LVT, but both databases of run r13 still hold 377 AOI211 and AOI221
  cells (170 AOI211x1, 207 AOI221x1). The ECO of runs r15 and r16
  replaces each by two allowed cells of the same function, with ECO
  legalization and routing of the touched nets only, and leaves 0 banned
  instances, with the routing misses above.
- Release 1.2 is cut from run r13 with these items open (release note).
  Releases 1.0 and 1.1 were cut from runs r11 and r12, with the same wires
  and placement.
