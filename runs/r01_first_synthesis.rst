r01: first synthesis of the full RTL
====================================

Synthesis of the whole design at two lanes with the flow's settings
(``make synth``: SS corner, LVT first, Kogge-Stone adders, no full-adder
map). Yosys reported::

   148006 2.13E+04 cells
   Chip area for module '\kfit': 21299.872800
     of which used for sequential elements: 6047.492400 (28.39%)

The flow synthesizes flat, so we counted cells by unit in a second Yosys run
that keeps the hierarchy (``read_slang --keep-hierarchy``, the same adder map,
``abc -D 1136`` on the RVT SS libraries). It gives 144,127 cells, 3% fewer
than the flat run.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_lane[0]``
     - 39,649
     - 5,692
   * - ``u_lane[1]``
     - 39,649
     - 5,692
   * - ``u_comb``
     - 33,648
     - 2,546
   * - ``u_pair``
     - 13,598
     - 3,880
   * - ``u_sort``
     - 7,568
     - 1,116
   * - ``u_event``
     - 7,135
     - 2,075
   * - ``u_regs``
     - 2,581
     - 590
   * - ``u_seq``
     - 265
     - 61
   * - scan tail and reset synchronizers
     - 18
     - 4

Diagnosis
---------

The plan estimated about 52,000 cells. Most of the difference is in the
multipliers: a lane holds 15 of them (17 to 25 bits, two stages each,
1,700 to 2,500 cells apiece), and the generator 7 more. Every flop is a
DFFHQN, whose inverting output costs about one inverter a flop (about
14,000 inverters). The flop count (20,739) is 60% above the estimate,
mostly in the lanes' slot stores and the generator's 16-stage operand
pipeline.

Choice of LANES
---------------

At one lane the count would be about 103,000 (one lane and part of the
sorter less), and at two lanes it is 148,000. One lane is nearer the planned
50,000, but it cannot hold the triplet cap: the reference model shows that a
single lane holds 27 triplets an event at a fixed latency, not the 29 that
the locked throughput goal asks for. Three lanes would be larger still. We
therefore keep ``LANES`` at 2, where the cap of 56 holds with the last
result at edge 235 against the copy at 240. The specification's planned
size of 100,000 cells allows 150,000 in the synthesized netlist, so the size
check still has 1% of margin. Function was neither padded nor cut to move the
count. Before this run the lane derives ``v2`` from ``v1`` (one multiplier
less a lane), which is an exact identity under ``w1 + w2 = 65536``.

What was not checked
--------------------

Cells by unit come from the hierarchical run, not from the flat netlist that
the flow places. Neither run was timed.
