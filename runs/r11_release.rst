Run r11: one make signoff from an empty build folder
====================================================

r10 left one sign-off miss, the slew of ``net6871`` (a BUFx8 that placement
repair put on 89 loads): 26 inputs over 0.32 ns at FF on the frozen
database, and at every corner on the ECO database. At global route its worst
pin read 237 ps, within the 15% margin that the design-rule repair kept
there, and 320 ps on the flow's own extraction (329 ps in sign-off at FF).
Its wire capacitance matched (18.7 fF estimated, 17.0 fF extracted), so the
estimate underrates the resistance of the routed net by about a third.

r11 changes three things against r10 (commit ``a70d39c``):

- the design-rule repair at global route keeps 30% off the slew limit in
  place of 15% (``FLOW_GRT_OVERRIDES``). A probe on r10's global-route
  database, before the run, added 37 buffers on 25 nets with that margin
  and took the worst pin of ``net6871`` to 77 ps;
- detailed routing and the repair stages run at 14 threads on CPUs 1 to 14
  in place of 10;
- ``make signoff`` runs the two sign-off runs side by side.

The slew rows left the pending list in the same commit. r11 is one ``make
signoff SIGNOFF_ARGS=--record`` from a fresh clone of that commit with an
empty build folder, started on 2026-12-25 at 07:46.

Stages to global routing
------------------------

Every stage up to the clock tree wrote r10's databases byte for byte
(SHA-1 of ``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb`` and ``4_cts.odb`` equal in both build folders), so the
pins, chains and grid are r10's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min 41 s (Yosys)
     - as r10
   * - floorplan
     - 1 min 22 s
     - as r10
   * - global placement
     - 10 min 25 s
     - as r10
   * - detailed placement with setup repair
     - 3 min 34 s and 4 min 35 s
     - as r10
   * - clock tree with repair
     - 9 min 0 s
     - setup -20.77 ps, hold +13.79 ps; 8,487, 3 and 28 hold buffers in
       three rounds, as r10
   * - global route with repair
     - 16 min 12 s
     - 54 slew and 1 capacitance misses at the 30% margin, 109 buffers on
       53 nets (r10: 53 on 28); WNS +10.68 ps, TNS 0, no overflow, 842 mm
       before repair

After the repair at global route the worst data pin reads 224 ps against
the 320 ps limit. ``net6871`` was not among the repaired nets: it kept its
BUFx8 and its 89 loads, but global routing gave it another route, and the
pin that read 237 ps in r10 read 168 ps, with the driver's output at 144 ps
in both runs (probe sessions on both global-route databases). So r11 does
not show that the margin alone cures such a net. The worst slew of all is a
clock buffer's input (``clkbuf_regs_0_clk/A``, 242.5 ps), which the
design-rule repair does not touch::

    Pin                                   Limit   Slew  Slack
    ---------------------------------------------------------
    clkbuf_regs_0_clk/A                   320.0  242.5   77.5 (MET)

Detailed routing
----------------

The route finished with no violation after seven passes, in 1 h 58 min 48 s
of the router (2 h 4 min 47 s for the step, pin access 4 min 6 s) at 14
threads, against 2 h 44 min at 10 threads in r10. The router's own peak was
47.6 GB and the step's 48.8 GB (``Peak memory: 48772412KB``), 1.6 GB more
than r10's at 10 threads. The machine has 47 GB of memory, so about 1.2 GB
went to the swap file at the peak of the second pass, and ``vmstat`` showed
no paging in the minutes after it.

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 0
     - 23 min 1 s
     - (first pass)
   * - 1
     - 35 min 19 s
     - 3,120
   * - 2
     - 29 min 19 s
     - 2,001
   * - 3
     - 17 min 4 s
     - 33
   * - 4 and 5
     - 2 min 56 s, 44 s
     - 3, 3
   * - 6
     - 10 min 17 s
     - 0

The wire is 604,596 um (r10: 604,404 um).

Repair on the routed database and finishing
-------------------------------------------

The extraction of the routed database found no slew or capacitance miss,
so the stage swapped no threshold. Hold at FF misses the specification's
15 ps margin, and without ``KFIT_ECO_REROUTE=1`` the stage keeps the wires
as routed::

    [INFO FLW-0942] Setup slack 48.66 against a margin of 30, hold slack 6.69 against 15.
    [INFO FLW-0947] 0 slew and 0 capacitance limits are missed on the routed wires.
    [WARNING FLW-0961] Margins are still missed, and KFIT_ECO_REROUTE=0 keeps the wires as routed.

The final report and GDS took 10 min 15 s.

Kit-update ECO
--------------

``make eco`` copied the frozen database and swapped its 32 SLVT scan flops
in place (27 SDFHx1, 4 SDFHx2, 1 SDFHx3, each to its LVT twin). On the
updated kit's extracted wires the ECO's repair stage found both of its
margins met and no limit missed, so it repaired nothing::

    [INFO FLW-0955] 32 banned instances swapped in place.
    [INFO FLW-0942] Setup slack 20.13 against a margin of 10, hold slack 10.22 against 5.
    [INFO FLW-0947] 0 slew and 0 capacitance limits are missed on the routed wires.
    [INFO FLW-0941] The routed database meets both margins, so nothing is repaired.

``make banned-count`` gave 0 on the ECO database (``BANNED-CELLS PASS``)
and 32 SLVT sequential instances on the frozen database, as it should on
the original kit. ``make frozen-check``: 7 macros and 119,045 supply shapes
equal the start.

Sign-off
--------

Both ``signoff run`` invocations ran side by side with ``--record``, for
about 46 and 48 minutes::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfit_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no locked copy beside
it. ``signoff lock`` from the project's checkout, with the same files in
``signoff/``, gave ``LOCK PASS``. The slew of the frozen database's worst
pin is now 0.259 ns at FF (``u_pair.g_bank[0].u_gate.u_icg_split4/SE``),
0.274 ns on the ECO database.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - r10 frozen
     - r11 frozen
     - r11 ECO
   * - setup func SS / TT / FF, ps
     - +51.2 / +326.7 / +373.2
     - +48.7 / +326.6 / +373.1
     - +20.1 / +316.1 / +370.0
   * - hold SS / TT / FF, ps
     - +20.3 / +18.5 / +7.4
     - +20.9 / +16.8 / +6.7
     - +20.9 / +18.3 / +10.2
   * - setup shift SS, ns
     - +3.263
     - +3.268
     - +3.250
   * - slew, worst pin at FF, ns
     - 0.329 (26 over)
     - 0.259
     - 0.274
   * - IR drop VDD / VSS
     - 1.57% / 1.59%
     - 1.57% / 1.59%
     - 1.57% / 1.59%
   * - power, mW
     - 60.7
     - 60.7
     - 60.8
   * - placed cells, cell area
     - 152,897, 23,291 um2
     - 152,958, 23,300 um2
     - 152,958, 23,300 um2
   * - DRC
     - pass (74,938 stock markers)
     - pass (74,922 stock markers)
     - pass (74,922 stock markers)

The worst setup path of the frozen database runs in the sorter
(``u_sort.g_lane[0].u_list.list_code[0]`` to ``u_sort.u_merge.best_chi2[63]``).
Its worst hold path at FF is the APB write data into a seed table
(``u_regs.u_core.tbl_wdata[24]`` to ``u_lane[1].u_fit.u_ram_seed.u_macro/wd_in[24]``,
+6.7 ps). On the ECO database the worst setup path ends on a clock gate's
enable (``u_pair.bank`` to ``u_pair.g_bank[1].u_gate.u_icg/ENA``, +20.1 ps).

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
     - 6,121 of 152,958 cells, 4.0%
     - 6,089 of 152,958, 4.0%
   * - utilization, pins, chains, layers (``--final``)
     - 64.10%, CHECK FLOORPLAN PASS
     - 64.10%, CHECK FLOORPLAN PASS
   * - clock tree
     - FAIL: ``clk`` 301.2 to 405.1 ps, skew 153.0 ps
     - FAIL: ``clk`` 307.8 to 413.4 ps, skew 155.2 ps
   * - banned cells, frozen macros and grid
     - 32 (original kit)
     - 0; FROZEN PASS

The clock tree is the only failing check, so ``make signoff`` ended with
``make: *** [Makefile:45: signoff] Error 2`` after running every target.
The whole command took 4 h 29 min (``real 269m8.862s``).

What is open
------------

- Clock tree insertion and skew against our own limits, and the
  specification's 15 ps of hold at FF (+6.7 ps frozen, +10.2 ps ECO). Both
  stay in ``signoff/pending`` after three attempts each.
- Detailed routing still needs memory and swap of about 49 GB.

Release runs and views
----------------------

After ``make signoff``, ``signoff run --release`` ran on both
configurations from the project's checkout with its build folder pointed
at r11's, so that the lock was compared too (47 minutes each, side by
side)::

    SIGNOFF PASS kfit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside them, ``make views`` and ``make views-eco`` wrote and read back
every view of both databases (``VIEWS PASS``, 20 min 46 s and 19 min
26 s), and ``make views-fault`` saw each of its 7 faulty copies fail.
