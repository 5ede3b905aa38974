Run r12: hold repair by slower launching flops
=============================================

r11 signed off with hold at FF of +6.7 ps on the frozen database, against
the specification's 15 ps margin, and 569 endpoints under 15 ps. Three
earlier attempts had missed it (buffers with a whole-die incremental route
in r08, a 23 ps margin at global route in r09, slower data cells in r09).
The fourth starts from the shape of those paths: most run from one flop
straight into the next, or through RVT cells only, so no data cell can be
made slower. The launching flop can. The flow builds LVT flops, and the RVT
flop of the same layout is about 9 ps slower from clock to output at FF
(SDFHx1 into 5.8 fF, 43.3 against 53.1 ps falling, from the kit's
Liberty). The swap needs no new wire.

What changed
------------

The repair stage on the routed database (``flow/eco_swaps.tcl``, commit
``1e1be0e``) now gives the launching flop of every path under the hold
margin its RVT twin, in rounds, where:

- every path from the flop keeps ``SETUP_SLACK_MARGIN`` (40 ps) at SS,
  which leaves the kit update its room;
- each input of the flop keeps the hold margin, or the flop that feeds a
  worsened input can still go slower. A slower flop needs about 0.5 ps
  more hold at its own scan input, so the next round swaps the feeder, and
  a flop declined in one round is tried again in the next.

Each round ends on a full timing update. In the probe that preceded the
run, the incremental update after the swaps read -652 ps of setup at a
clock gate's scan enable (``u_lane[1].u_fit.u_tail.u_gate.u_icg_split6/SE``),
and a full update gave +48.66 ps, the value before the swaps.

The later commits (``dd1cf73``, ``c5845e3``) change only the CI recipe and
an export of the flow makefile, which no stage reads.

How it ran
----------

r12 is ``make signoff SIGNOFF_ARGS=--record`` on commit ``c5845e3`` in
r11's clone and build folder. Every stage from synthesis to detailed
routing kept r11's database, because the content of its inputs was
unchanged (``route: inputs unchanged, keeping .../5_route.odb``), so r12's
routed database is r11's. The repair stage and everything after it ran
again: the frozen finishing, the kit-update ECO, both sign-off runs and our
own checks. ``make signoff`` started at 14:41 and took 1 h 23 min
(``real 83m23.004s``).

Repair stage
------------

::

    [INFO FLW-0942] Setup slack 48.66 against a margin of 30, hold slack 6.69 against 15.
    [INFO FLW-0947] 0 slew and 0 capacitance limits are missed on the routed wires.
    [INFO FLW-0963] Hold swaps, round 1: 554 launching flops, 553 take a slower threshold, 0 keep theirs for setup or for hold at their own inputs; hold slack 14.84, 7 endpoints under 15.
    [INFO FLW-0963] Hold swaps, round 2: 6 launching flops, 6 take a slower threshold, 0 keep theirs for setup or for hold at their own inputs; hold slack 14.89, 1 endpoints under 15.
    [INFO FLW-0964] 559 launching flops take a slower threshold for hold.
    [INFO FLW-0942] Setup slack 48.66 against a margin of 30, hold slack 14.89 against 15.
    [INFO FLW-0960] 559 threshold swaps, no new routing; the swapped database is written.
    [WARNING FLW-0961] Margins are still missed, and KFIT_ECO_REROUTE=0 keeps the wires as routed.

The one launching flop that was not swapped, ``u_comb.invm_read[5]``, is an
SDFHx2 that is RVT already. Its path into
``u_event.g_half[0].invm_store[11]/SI`` is the endpoint left under the
margin: the flop drives 14 loads and the capturing flop is clocked 34 ps
later. The database has 20,348 LVT, 790 RVT and 32 SLVT flops after the
stage. The stage took about 6 minutes with its extraction, the final
report and GDS 8 min 42 s.

Sign-off
--------

Both runs gave SIGNOFF PASS::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfit_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - r11 frozen
     - r12 frozen
     - r11 ECO
     - r12 ECO
   * - setup func SS / TT / FF, ps
     - +48.7 / +326.6 / +373.1
     - +48.7 / +326.6 / +372.2
     - +20.1 / +316.1 / +370.0
     - +20.1 / +316.1 / +369.8
   * - hold SS / TT / FF, ps
     - +20.9 / +16.8 / +6.7
     - +20.9 / +19.5 / +14.9
     - +20.9 / +18.3 / +10.2
     - +20.9 / +19.5 / +14.1
   * - endpoints under 15 ps of hold at FF
     - 569
     - 1
     - 408
     - 3
   * - setup shift SS, ns
     - +3.268
     - +3.268
     - +3.250
     - +3.250
   * - worst slew at FF, ns
     - 0.259
     - 0.259
     - 0.274
     - 0.274
   * - IR drop VDD / VSS
     - 1.57% / 1.59%
     - 1.57% / 1.59%
     - 1.57% / 1.59%
     - 1.57% / 1.59%
   * - power, mW (leakage)
     - 60.7
     - 60.7 (1.11)
     - 60.8
     - 60.8 (1.11)
   * - placed cells, cell area
     - 152,958, 23,300 um2
     - 152,958, 23,300 um2
     - 152,958, 23,300 um2
     - 152,958, 23,300 um2
   * - DRC
     - pass (74,922 stock markers)
     - pass (74,922 stock markers)
     - pass (74,922 stock markers)
     - pass (74,922 stock markers)

The worst hold paths at FF are now::

    frozen  +14.889 ps  u_comb.invm_read[5] -> u_event.g_half[0].invm_store[11]/SI
            +15.002 ps  u_lane[0].u_fit.u_slots.g_entry[9].word_q[20] -> word_q[27]/SI
    ECO     +14.050 ps  u_lane[0].u_fit.u_tail.code_q[79] -> res_code[2]/D
            +14.809 ps  u_lane[1].u_fit.u_tail.code_q[77] -> res_code[0]/D
            +14.935 ps  u_comb.tri_m13[4] -> u_lane[1].u_fit.u_slots.g_entry[2].word_q[60]/D

The ECO's repair keeps hold at 5 ps, its guard band, so it swapped no flop
for hold; its three endpoints under 15 ps come from the updated kit's
wires and the 32 scan flops that it takes from SLVT to LVT. The worst setup
paths are r11's: the sorter on the frozen database (+48.7 ps) and a clock
gate's enable on the ECO database (+20.1 ps). The swapped flops' paths all
keep 40 ps at SS in the flow's timing, so none of them became worst.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - frozen database
     - ECO database
   * - four-state run
     - FOUR-STATE PASS
     - same RTL
   * - scan shift
     - SCAN-SHIFT PASS: 8 chains
     - SCAN-SHIFT PASS: 8 chains
   * - SLVT share
     - 6,121 of 152,958 cells, 4.0%, SLVT PASS
     - 6,089 of 152,958, 4.0%, SLVT PASS
   * - utilization, pins, chains, layers (``--final``)
     - 64.10%, CHECK FLOORPLAN PASS
     - 64.10%, CHECK FLOORPLAN PASS
   * - clock tree
     - FAIL: ``clk`` 301.2 to 405.1 ps, skew 153.0 ps
     - FAIL: ``clk`` 307.8 to 413.4 ps, skew 155.2 ps
   * - banned cells, frozen macros and grid
     - 32 SLVT scan flops (``make banned-count`` after the run)
     - 0, BANNED-CELLS PASS; FROZEN PASS

The clock tree figures equal r11's to the tenth of a picosecond, on both
databases. The clock tree is the only failing check, so ``make signoff``
ended with ``make: *** [Makefile:73: signoff] Error 2`` after running every
target.

Release runs and views
----------------------

After ``make signoff``, ``signoff run --release`` ran on both
configurations from the project's checkout with its build folder pointed
at r12's, so that the lock and the recorded figures were compared too
(40 minutes each, side by side)::

    SIGNOFF PASS kfit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then ``make views`` and ``make views-eco`` wrote and read back every view
of both databases (``VIEWS PASS``, 16 min 42 s and 15 min 56 s, side by
side on CPUs of their own). The frozen views time the netlist at the
database's slacks, among them hold at FF of +14.89 ps. ``make
views-fault`` saw each of its 7 faulty copies fail (``7 passed, 0
failed``).

What is open
------------

- Hold at FF: +14.9 ps on the frozen database, one endpoint 0.11 ps under
  the specification's 15 ps, whose launching flop has no slower threshold.
  It stays in ``signoff/pending`` with this figure. The next step would be
  a buffer on that one net, which needs the routed-database ECO route.
- Clock tree insertion and skew, unchanged.
- r12 reused r11's databases up to detailed routing by their content
  stamps; it is not a rebuild from an empty build folder.
