Voussoir-KFIT specification
===========================

Voussoir-KFIT is one of the four kinematic fit engines of the Level-1
topology trigger. The crossing demultiplexer gives it every fourth 40 MHz
bunch crossing, so one event arrives at most every 88 cycles of the 880 MHz
core clock. For each event the block forms the mass squared of every pair of
objects, fits every three-object hypothesis whose pair lies in a mass window,
constraining that pair to a resonance mass, and returns the four hypotheses
with the lowest chi-square. It is implemented flat on ASAP7.

The ports, registers and word formats are in the interface document, and
every operand format and rounding step in the arithmetic document. This
document gives the units, their schedule, and the clocking, reset and test
structure. The floorplan and power grid are in the physical design notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - job
     - memories
   * - sequencer
     - ``u_seq``
     - input registers, event acceptance, capture window, per-event timers
       and the pulses that start each unit
     -
   * - event buffer
     - ``u_event``
     - two halves of 12 objects, resolution lookup, ``b`` per object, the
       event's copy of the active resonance set
     - jet, electron and muon tables, 256x32 each
   * - pair stage
     - ``u_pair``
     - one pair a cycle in number order, ``m2`` and the window bit into a
       double-buffered table of 66 entries
     - cosh and cos tables, 256x32 each
   * - combination generator
     - ``u_comb``
     - find-next-set-bit over the window bits and the object mask, cap,
       lane scoreboard, ratio ``r0`` and rescale weights, one triplet a cycle
     -
   * - fit lanes
     - ``u_lane[n].u_fit``
     - 16-stage recursion, three laps a triplet, then a tail for
       ``chi2`` and the fitted masses
     - one 64x28 seed table each
   * - sorter
     - ``u_sort``
     - running top four per lane, merge at the copy, square roots, the four
       candidate words
     -
   * - register file
     - ``u_regs``
     - APB slave on ``pclk``, four-phase handshake into ``clk``,
       registers, counters, resonance reciprocal, table access
     -

``LANES`` sets the size. It is 2, chosen at the first synthesis (see the
runs table). It may be 1 to 3.

Event schedule
--------------

Every accepted event follows the same schedule, counted in ``clk`` edges
from the edge that samples its ``obj_sof`` word. The schedule does not
depend on the event's contents, so the output time is fixed.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0 to 15
     - capture window, objects registered as they arrive
   * - 1 to 22
     - resolution lookup and ``b``, one object a cycle
   * - 16
     - pair stage starts, one pair a cycle in number order
   * - by 90
     - all 66 pair entries of the event's bank written
   * - 90
     - generator starts; its first triplet reaches a lane at 106
   * - by 176
     - last triplet of the event has reached its lane (at most 56)
   * - by 239
     - last result has reached the sorter (decision + 16 + 48 + 10)
   * - 240
     - copy: the sorter merges the event's top four and restarts
   * - 249 to 252
     - the four candidate words are sampled at the east edge

The fixed latency ``L`` is 252 cycles (286 ns) for every ``LANES``. The
limit of the requirements is three event windows, 264 cycles.

The event buffer half and the pair bank of an event are reused by the
event after next, which cannot start before edge 176. The generator reads
its operands only until then. The first result of the next event reaches
the sorter no earlier than edge 88 + 90 + 16 + 48 + 10 = 252, after the copy
at 240, so one running top four per lane serves every event.

Triplet cap and throughput
--------------------------

The generator enumerates up to ``min(56, 29 LANES)`` triplets an event. One
lane retires one iteration per cycle and holds 16 triplets for 48 cycles
each. With two lanes and greedy issue the first 32 triplets enter in 32
cycles, the next 24 as slots free from cycle 48, and the last enters 71
cycles after the first decision. The pattern is the same for every event,
because the slots of the previous event are free by then.

The cap and the latency were checked with the reference model on 32 and on
200 back-to-back full events for each ``LANES`` (the model notes give the
command). One lane cannot hold the cap of 29 that the requirements give.
With 29 its results drift 5 cycles an event later, and with 28 the last one
reaches the sorter at edge 243, after the copy. The largest cap that holds
at one lane is 27. The requirements' cap of ``min(56, 29 LANES)`` holds at
two and three lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cap
     - last result (edge)
     - ``L``
   * - 1
     - 27
     - 237
     - 252
   * - 2
     - 56
     - 235
     - 252
   * - 3
     - 56
     - 219
     - 252

Lane recursion
--------------

The lane carries the ratio ``r = m2 / M2`` and the two scale factors. One
lap is 16 cycles, and each triplet runs three laps. The recursion has the
following stages, with every multiply in two pipeline stages:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - leading-zero count of ``r``, normalized mantissa, seed address
   * - 2
     - seed SRAM read
   * - 3 to 4
     - Newton multiply ``n x0``; in parallel ``u = w12 (1 - r)``
   * - 5 to 6
     - Newton multiply ``x0 (2 - n x0)``
   * - 7
     - shift to ``c = 1 / r``, ``c - 1``
   * - 8 to 11
     - ``v_i = w_i (c - 1)`` then ``s_i v_i``; ``r' = 1 + u (c - 1)``
   * - 12 to 16
     - saturation, lap count, slot write-back

We use the ratio form so that the correction ``c`` is a shift of the
reciprocal rather than a third multiply. The ratio needs ``1 / M2``, which
is computed once per ``COMMIT`` by a sequential divider in the register
file. ``r0 = m12 / M2`` is formed in the generator.

Clocks and resets
-----------------

``clk`` drives everything except the APB slave. ``pclk`` drives the APB
slave, its request and acknowledge logic, and the ``pclk`` side
synchronizers. Every register reset is synchronous, because ASAP7 has no
scan flop with an asynchronous reset. Each reset pin goes to a two-flop
synchronizer of its own domain and nowhere else. Datapath registers have no
reset. Valid bits, counters and state do.

Clock gates are the kit's integrated clock gate behind a wrapper, with the
test enable on ``scan_en``. The enable is ORed with the domain's reset, so a
synchronous reset always reaches the flops behind a gate. Gates sit on the
event buffer halves, the pair table banks and the configuration registers.

The APB to core crossing is a four-phase handshake. Address, write data and
direction are held in ``pclk`` flops while the request is high, and read
data and the error bit in ``clk`` flops while the acknowledge is high. The
request, the acknowledge and a core-in-reset flag each cross through a
two-flop synchronizer without reset. The crossing paths are bounded by a
maximum delay of one ``clk`` period, and their hold checks are removed,
because the handshake samples the held data only once the synchronized
request or acknowledge shows it is stable.

The behaviour of each reset alone, and the minimum reset length, are given
in the interface document ("Resets"). The length lets a pulse on either pin
span edges of its own clock, for that pin's synchronizer, and holds the
core-in-reset flag high across a ``pclk`` edge, for the slave's
synchronizer.

Test
----

Scan is inserted by our own database script, because the stock scan
replacement fails on this kit. Flops are swapped to the kit's scan flop and
stitched by placement into seven chains on ``clk`` and one on ``pclk``, so no
chain mixes clocks and no lockup latch is needed. No chain ends on the first
stage of a synchronizer. The SRAM wrappers hold chip enable low while
``scan_mode`` is high. ``scan_out`` is 0 in functional mode.

Margins for the kit update
--------------------------

The kit update raises wire capacitance by 12% on M1 to M3 and by 8% on M4
to M7, and bans the SLVT flops, the xp33 drive strengths and the three-input
AOI and OAI stacks. The outline, pins, macros and grid stay fixed through
it. We therefore keep setup slack at the slow corner and whitespace in the
frozen design, so that the ECO can resize, swap and replace cells inside
the fixed outline.

- Setup: the frozen design is to close with at least 30 ps of setup slack at
  SS. A stage of about 1 ns carries roughly a third of its delay in wire
  load on M2 to M5, and 10% more wire capacitance adds about 3% of the
  stage, 30 ps. The SLVT cells that the update keeps (all but flops and
  latches) are free for the ECO's repair.
- Area: the outline is sized for 56% utilization, so 44% of the core is
  whitespace for resized and added cells. The flops are LVT from synthesis
  on, but timing repair swaps some to SLVT (27 scan flops in r06's final
  database), and the ECO must swap those back. The repair on the routed
  database swaps others to RVT for hold (559 in runs r12 and r13, and the
  ECO three more in r13), which the update allows.
- Hold: the frozen design closes hold at FF with a margin of 15 ps, which
  more wire capacitance only helps.

These are targets. Run r06 closed setup at sign-off with 18 ps and hold at
FF with 6 ps, on a netlist that failed equivalence.

An integrated clock gate counts as a latch under the update's ban. Each of
the kit's ICG cells holds its enable in a level-sensitive latch, and their
Liberty declares them with ``latch_posedge_precontrol`` and a state table.
The SLVT gates are therefore banned with the SLVT flops and latches. The
design's gates are the RTL's ``ICGx1_ASAP7_75t_R`` (RVT) and their copies,
so the ban hits none of them, and the ECO must not swap one to SLVT.

The update bans "AOI and OAI cells with three-input stacks". A stack is a
chain of transistors in series. The digits of an AOI or OAI name give the
sizes of its input groups, g1 to gk. Each group is a series chain in one
network and a parallel set in the other, and the groups combine the other
way round, so one network has a stack of max(g) and the other a stack of
k. A cell is banned when either is 3 or more. Of the kit's AOI and OAI
cells this leaves AOI21, AOI22, OAI21 and OAI22 at x1 and xp5 (their xp33
cells fall under the xp33 ban). AOI211 and AOI221 are banned, because
their three groups are in series in the pull-up network. Synthesis uses
them on the original kit, and the synthesized netlist of run r13 holds 377
of them (170 AOI211x1 and 207 AOI221x1), as do both of its final
databases.

We first read the rule as the cells with an input group of three and gave
two reasons, neither of which holds. The first was that the rule names
AOI and OAI cells, so it would concern their input groups and not stack
depth. The rule bans stacks, though, and the three groups of an AOI211
form a stack of three in series just as the three-input group of an AOI31
does.
The second was that the ECO must swap each banned cell for an allowed cell
of the same function, which was said to exist for every cell of the narrow
reading and for no AOI211 or AOI221. AOI31xp67 and OAI31xp67, which the
narrow reading bans, have no allowed cell of the same function either. And
the requirements ask for no banned instance on the ECO database with the
outline, pins, macro placement and grid kept, not for swaps in place, so a
banned cell may give way to several allowed ones.

The rule names AOI and OAI cells only. AO and OA cells, which are an AOI or
OAI stage behind an output inverter, and NAND3 and NOR3 are not named and
stay allowed. The ECO databases of runs r15 and r16, after the remap,
hold them as follows, as ``make banned-count`` lists them (the same
counts in both):

.. list-table::
   :header-rows: 1

   * - cell
     - LVT
     - RVT
     - SLVT
     - all
   * - AO21x1
     - 29
     - 7,012
     - 273
     - 7,314
   * - AO21x2
     - 1
     - 12
     - 8
     - 21
   * - AO211x2
     - 0
     - 17
     - 21
     - 38
   * - AO22x1
     - 3
     - 337
     - 104
     - 444
   * - AO22x2
     - 0
     - 0
     - 2
     - 2
   * - AO221x1
     - 66
     - 105
     - 257
     - 428
   * - AO222x2
     - 0
     - 109
     - 72
     - 181
   * - AO31x2
     - 3
     - 14
     - 19
     - 36
   * - AO32x1
     - 1
     - 487
     - 35
     - 523
   * - AO33x2
     - 0
     - 13
     - 0
     - 13
   * - NAND3x1
     - 0
     - 101
     - 4
     - 105
   * - NAND3x2
     - 0
     - 0
     - 2
     - 2
   * - NOR3x1
     - 0
     - 154
     - 24
     - 178
   * - OA21x2
     - 22
     - 3,423
     - 208
     - 3,653
   * - OA211x2
     - 16
     - 3,548
     - 279
     - 3,843
   * - OA22x2
     - 9
     - 2,719
     - 110
     - 2,838
   * - OA221x2
     - 1
     - 7
     - 9
     - 17
   * - OA222x2
     - 0
     - 342
     - 97
     - 439
   * - OA31x2
     - 7
     - 56
     - 53
     - 116
   * - OA33x2
     - 1
     - 81
     - 11
     - 93
   * - all
     - 159
     - 18,537
     - 1,588
     - 20,284

The banned classes are therefore the SLVT flops and latches (the SLVT
clock gates among them), the xp33 cells, and the AOI and OAI cells of the
stack rule. The kit update lists every banned master and writes copies of
the kit's Liberty without them, which the ECO flow, the ECO's sign-off
and the ECO's views read. The ECO flow also takes every banned master as DONT_USE, so its
repair adds none. The frozen flow runs on the original kit, where
AOI211x1 and AOI221x1 are allowed, so the frozen database holds them. The
ECO replaces each banned instance by allowed cells of the same function,
places them with ECO legalization and routes only the nets it touched.

RTL freeze and size
-------------------

The RTL was frozen on 2026-12-24 at commit ``03d7c0e`` (carry-save
multiplier, ``LANES`` = 2), the RTL of run r06, and the outline with it.
Two changes have been made since, each for a stated reason and followed by
the bench, coverage and mutants: ``d754e9c`` copies the multiplier's
reduction rows element by element, because Icarus could not compile the
array copy (no change of logic), and ``8233a34`` keeps ``tbl_sel`` binary
with ``fsm_encoding = "none"``, because synthesis and sign-off's RTL
comparison recoded it differently (no change of behaviour).

The synthesized netlist of run r06 holds 137,582 standard cells with
18,624 um2 of cell area, and the seven SRAMs add 1,870 um2 (Liberty areas at
SS). This measured count is the size of releases 1.0 and 1.1, against the plan's
estimate of about 50,000 cells.

``scripts/cells_by_unit.py`` counts the cells of the flat netlist by unit.
Flops keep their RTL names, but 116,285 other cells have names that synthesis
generated. Such a cell is counted with the unit whose registers, clock gates
or SRAMs it feeds, or, if it feeds several units, with the unit whose
registers drive it. Only 35 cells fit neither rule. Logic between two units is
counted with the receiving one, so each lane's slot read multiplexer (1,265
cells) falls to the tail and the generator's reads of the pair table (11,479
cells) to the generator.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
   * - fit lane 0
     - 35,815
     - 5,092
     - 5,495
   * - fit lane 1
     - 35,839
     - 5,089
     - 5,466
   * - combination generator
     - 35,139
     - 3,968
     - 2,523
   * - pair stage
     - 14,925
     - 2,071
     - 3,880
   * - sorter
     - 8,080
     - 1,079
     - 1,116
   * - event buffer
     - 4,858
     - 913
     - 2,035
   * - register file
     - 2,549
     - 367
     - 593
   * - sequencer
     - 296
     - 39
     - 61
   * - reset synchronizers, scan tail, shared
     - 81
     - 7
     - 4

Within a lane the tail takes 17,920 cells (2,367 um2). Its eight multipliers
account for 14,572 of them (1,884 um2) and the slot read multiplexer for
1,265. The recursion loop takes 15,847 cells and the slot store 1,874. A third
of the cell area is flops (21,173, 6,174 um2), and 7,115 of the 15,131
inverters sit between two flops.

Area recovery is the first job after release 1.1, with its own outline and
bit-exact against the bench. The measures below keep the function and the
schedule. Each is estimated on the r06 netlist after the ones above it, so
no cell is counted twice. Together they remove about 28,600 cells and
3,230 um2, 17% of the cell area.

.. list-table::
   :header-rows: 1

   * - measure
     - cells
     - area (um2)
     - estimate
   * - one tail for both lanes
     - 16,600
     - 2,190
     - lane 1 tail (18,005 cells, 2,374 um2) less its slot read multiplexer,
       which stays with the lane, and about 150 cells for the select ahead
       of the shared tail
   * - one list
     - 3,400
     - 425
     - lane 1 list (1,546 cells, 216 um2) and the merge network without
       the 304 flops of the held result and their load enables
   * - folded squarers
     - 1,600
     - 210
     - the five squares left, synthesized alone in both forms, 23% to 24%
       smaller when folded
   * - Booth products
     - 0
     - 0
     - not counted (below)
   * - carry-save registers no wider than the kept product
     - 400
     - 115
     - 424 sum and carry flops below the lowest kept product bit in 25
       multipliers, each group replaced by one carry flop
   * - delay lines of alternating polarity
     - 6,600
     - 290
     - inverters driven by a flop whose only loads are flop inputs, 6,642
       once the second tail and list are gone

The squarer and Booth figures come from synthesizing each multiplier of the
design alone, at its widths and kept product bits, with the flow's synthesis
settings, from trial RTL that is not kept. A radix-4 Booth version in the
same 3:2 tree came out 0 to 14% larger than the present array at every
width, because its select logic maps to AO cells that cost more than the
adder rows it saves. Synthesized alone, the multipliers are about 10% larger
than in the flat netlist, so only the relative savings carry over. The flow
also maps every full adder as two XNOR2 and a MAJ (about 0.45 um2) where
FAx1 takes 0.204 um2, which may recover more than any measure above.
