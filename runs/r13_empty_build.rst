Run r13: one make signoff from an empty build folder, with both hold repairs
============================================================================

r12 met the specification's 15 ps of hold at FF on all but one endpoint of
the frozen database, and left three endpoints under it on the ECO
database. r12 had also reused r11's stages up to routing. r13 is one
``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
``e5739cf`` with an empty build folder, started on 2026-12-25 at 18:08:39.
Two earlier starts, on commits ``6bdf9f2`` and ``ca4a9c4``, were stopped
within their first 20 minutes so that the run would carry the next change.
It carries two changes against r12, both after routing.

- The kit-update ECO repairs hold to the specification's 15 ps in place of
  its former guard band of 5 ps (commit ``ca4a9c4``). A probe on r12's ECO
  database, before the run, swapped three launching flops to RVT, with over
  700 ps of setup on their paths, and took hold from +14.05 to +15.03 ps
  with setup unchanged at +20.13 ps.
- A hold miss whose launching flop is RVT already moves a clock edge, by a
  leaf buffer's threshold (commit ``e5739cf``). The last frozen endpoint,
  ``u_comb.invm_read[5]`` into ``u_event.g_half[0].invm_store[11]/SI``, is
  captured behind the event store's clock gate, 34 ps after its launch at
  FF::

      clkbuf_leaf_652_clk_regs/Y (BUFx24_ASAP7_75t_L)          205.46 ^
      u_comb.invm_read[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)       266.77 v
      ...
      u_event.g_half[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  202.35 ^
      clkbuf_1_1__f_u_event.g_half[0].evt_clk/Y (BUFx24_ASAP7_75t_L) 239.14 ^
      library hold time                                          1.72
      slack (MET)                                               14.89

  In a probe on r12's repaired database, a faster threshold for that
  gated branch's BUFx24 (eight flops), and in another trial a slower one
  for the launching flop's leaf buffer (19 flops), each gave +15.00 ps with
  no endpoint under 15 ps and setup unchanged at +48.66 ps. The stage takes
  the capturing side first.

Stages to routing
-----------------

Every stage up to the clock tree wrote r11's databases byte for byte (SHA-1
of ``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb`` and ``4_cts.odb``). The global-route and routed databases
differ from r11's in bytes, but their logs equal r11's line for line except
for paths and times, the router's violation counts after each pass are the
same, and so is the wire (604,596 um).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min 9 s (Yosys)
     - as r11
   * - floorplan
     - 1 min 56 s
     - as r11
   * - global placement
     - 11 min 22 s
     - as r11
   * - detailed placement with setup repair
     - 3 min 40 s and 4 min 24 s
     - as r11
   * - clock tree with repair
     - 9 min 13 s
     - 8,487, 3 and 28 hold buffers in three rounds, as r11
   * - global route with repair
     - 17 min 26 s
     - 109 buffers on 53 nets, 842 mm before repair, as r11
   * - detailed route
     - 1 h 40 min 15 s at 14 threads (router 1 h 34 min 26 s)
     - 0 violations after seven passes (22,795, 3,120, 2,001, 33, 3, 3
       and 0 at the end of each); peak 48.97 GB for the step (47.8 GB
       the router's own)

The route took 25 minutes less than r11's (2 h 4 min 47 s) with the same
passes and violations, at the same thread count. We did not look into the
difference. ``free`` showed 2 GB of swap in use during the second pass.

Repair on the routed database
-----------------------------

::

    [INFO FLW-0942] Setup slack 48.66 against a margin of 30, hold slack 6.69 against 15.
    [INFO FLW-0963] Hold swaps, round 1: 554 launching flops, 553 take a slower threshold, 0 keep theirs for setup or for hold at their own inputs; hold slack 14.84, 7 endpoints under 15.
    [INFO FLW-0963] Hold swaps, round 2: 6 launching flops, 6 take a slower threshold, 0 keep theirs for setup or for hold at their own inputs; hold slack 14.89, 1 endpoints under 15.
    [INFO FLW-0964] 559 launching flops take a slower threshold for hold.
    [INFO FLW-0965] Clock swap clkbuf_1_1__f_u_event.g_half\[0\].evt_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL: hold slack 14.89 to 15.00, 1 to 0 endpoints under 15, setup slack 48.66 to 48.66; kept.
    [INFO FLW-0942] Setup slack 48.66 against a margin of 30, hold slack 15.00 against 15.
    [INFO FLW-0960] 560 threshold swaps, no new routing; the swapped database is written.

The stage took 5 min 22 s, and the final report and GDS 7 min 28 s. The
flop swaps equal r12's.

Kit-update ECO
--------------

::

    [INFO FLW-0955] 32 banned instances swapped in place.
    [INFO FLW-0942] Setup slack 20.13 against a margin of 10, hold slack 14.05 against 15.
    [INFO FLW-0963] Hold swaps, round 1: 3 launching flops, 3 take a slower threshold, 0 keep theirs for setup or for hold at their own inputs; hold slack 15.03, 0 endpoints under 15.
    [INFO FLW-0942] Setup slack 20.13 against a margin of 10, hold slack 15.03 against 15.

The three flops are ``u_lane[0].u_fit.u_tail.code_q[79]``,
``u_lane[1].u_fit.u_tail.code_q[77]`` and ``u_comb.tri_m13[4]``. The ECO's
repair took 4 min 36 s and its finishing 7 min 37 s.

Sign-off
--------

Both ``signoff run`` invocations ran side by side with ``--record``::

    SIGNOFF PASS kfit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfit_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked copy beside
it; the release runs below compared it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - r12 frozen
     - r13 frozen
     - r12 ECO
     - r13 ECO
   * - setup func SS / TT / FF, ps
     - +48.7 / +326.6 / +372.2
     - +48.7 / +326.6 / +372.0
     - +20.1 / +316.1 / +369.8
     - +20.1 / +316.1 / +369.8
   * - hold func and shift SS / TT / FF, ps
     - +20.9 / +19.5 / +14.9
     - +20.9 / +19.5 / +15.0
     - +20.9 / +19.5 / +14.1
     - +20.9 / +19.5 / +15.0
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
     - 60.7 (1.11)
     - 60.7 (1.11)
     - 60.8 (1.11)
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

The setup figures at FF include the output ports' paths
(``u_sort.out_pair[2]`` to ``cand_data[34]``). The worst hold paths at FF
are now::

    frozen  +15.002 ps  u_lane[0].u_fit.u_slots.g_entry[9].word_q[20] -> word_q[27]/SI
    ECO     +15.033 ps  u_lane[1].u_fit.u_tail.code_q[78] -> res_code[1]/D

The former worst frozen endpoint (``invm_store[11]/SI``, +14.889 ps in
r12) is no longer the worst. The worst setup paths are r12's: the sorter
on the frozen database (``u_sort.g_lane[0].u_list.list_code[0]`` to
``u_sort.u_merge.best_chi2[63]``, +48.7 ps) and a clock gate's enable on the
ECO database (``u_pair.bank`` to ``u_pair.g_bank[1].u_gate.u_icg/ENA``,
+20.1 ps). The ECO changed 35 cells in place (32 banned flops and 3 hold
swaps), and added, removed and moved none (``[frozen]``).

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
     - 6,122 of 152,958 cells, 4.0%, SLVT PASS
     - 6,090 of 152,958, 4.0%, SLVT PASS
   * - utilization, pins, chains, layers (``--final``)
     - 64.10%, CHECK FLOORPLAN PASS
     - 64.10%, CHECK FLOORPLAN PASS
   * - clock tree
     - FAIL: ``clk`` 301.2 to 405.1 ps, skew 153.0 ps
     - FAIL: ``clk`` 307.8 to 413.4 ps, skew 155.2 ps
   * - banned cells, frozen macros and grid
     - 32 SLVT scan flops, as on the original kit
     - 0, BANNED-CELLS PASS; FROZEN PASS

The SLVT count is one higher than r12's on both databases: the clock
buffer of the repair. The clock tree figures equal r12's to the tenth of a
picosecond, since the swapped buffer drives neither end of the worst pair::

    Clock clk
     371.35 source latency u_lane[1].u_fit.u_loop.lap_q[31]$_DFF_P_/CLK ^
    -218.33 target latency u_lane[1].u_fit.u_tail.u_gate.u_icg/CLK ^
      35.00 clock uncertainty
    --------------
     188.02 setup skew

The clock tree is the only failing check, so ``make signoff`` ended with
``make: *** [Makefile:73: signoff] Error 2`` after running every target, at
21:51:56, 3 h 43 min after it started.

Release runs, views and picture
-------------------------------

After ``make signoff``, ``signoff run --release`` ran on both
configurations from the project's checkout with its build folder pointed
at r13's, so that the lock and the recorded figures were compared too
(47 and 48 minutes, side by side with the views)::

    SIGNOFF PASS kfit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfit_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` and ``make views-eco`` wrote and read back every view of
both databases (``VIEWS PASS``, 14 min 50 s and 16 min 34 s, on CPUs of
their own). The frozen views time the netlist at the database's slacks,
among them hold at FF of +15.00 ps, and the ECO's at +15.03 ps. ``make
views-fault`` saw each of its 7 faulty copies fail (``7 passed, 0
failed``). ``runs/routed.png``, drawn again from r13's GDS, is byte for byte
r11's, since the signal wires are the same.

What is open
------------

- Clock tree insertion and skew against our own limits, in
  ``signoff/pending`` after five structures.
- Detailed routing still needs about 49 GB of memory and swap.
